// Outstanding-transaction table of one port

module rpm_outstanding
  import rpm_pkg::*;
#(
  localparam int TABLE_W = ceil_log2(DESC_DEPTH)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  tick,
  input  logic [7:0]            cfg_timeout,
  input  logic                  link_down,

  // New transaction at tag stripping
  input  logic                  alloc_valid,
  input  logic [6:0]            alloc_tag,
  input  logic [6:0]            alloc_device,
  input  logic [3:0]            alloc_endpoint,
  input  logic                  alloc_direction,
  input  logic                  alloc_no_response,
  output logic [TABLE_W-1:0]    alloc_slot,

  // Tx packets leaving the Tx buffer, and those the link layer took
  input  logic                  left_valid,
  input  logic                  flush_valid,
  input  logic [TABLE_W-1:0]    event_slot,
  input  logic [5:0]            sent_count,
  input  logic                  sent_clear,

  // Rx header lookup
  input  logic                  header_valid,
  input  logic [6:0]            header_device,
  input  logic [3:0]            header_endpoint,
  input  logic                  header_matchable,
  input  logic                  header_completes,
  input  logic [1:0]            header_status,
  output logic                  result_valid,
  output logic                  result_matched,
  output logic [6:0]            result_tag,
  output logic                  result_cpl,
  output logic [1:0]            result_status,
  output logic [TABLE_W-1:0]    result_slot,
  input  logic [DESC_DEPTH-1:0] answering,

  // Completing packets written or discarded
  input  logic                  commit_valid,
  input  logic [TABLE_W-1:0]    commit_slot,
  input  logic                  abort_valid,
  input  logic [TABLE_W-1:0]    abort_slot,

  // Completion notices
  output logic                  notice_pending,
  output logic                  notice_valid,
  output logic [6:0]            notice_tag,
  output logic [1:0]            notice_status,
  output logic [6:0]            notice_device,
  output logic                  notice_direction,
  output logic [3:0]            notice_endpoint
);

  localparam int N = DESC_DEPTH;

  typedef enum logic [2:0] {
    FREE       = 3'd0,
    QUEUED     = 3'd1,
    LEFT       = 3'd2,
    SENT       = 3'd3,
    COMPLETING = 3'd4,
    NOTICE     = 3'd5
  } state_t;

  state_t        state [N];
  logic [1:0]    status [N];
  logic [6:0]    tag [N];
  logic [6:0]    device [N];
  logic [3:0]    endpoint [N];
  logic          direction [N];
  logic          no_response [N];
  logic [7:0]    age [N];
  logic [N-1:0]  expired;

  logic [N-1:0]  is_free;
  logic [N-1:0]  is_queued;
  logic [N-1:0]  is_left;
  logic [N-1:0]  is_completing;
  logic [N-1:0]  is_sent;
  logic [N-1:0]  is_notice;
  logic [N-1:0]  is_busy;
  logic [N-1:0]  stamp;
  logic [N*N-1:0] older;

  for (genvar i = 0; i < N; i++) begin : g_flags
    assign is_free[i] = (state[i] == FREE);
    assign is_queued[i] = (state[i] == QUEUED);
    assign is_left[i] = (state[i] == LEFT);
    assign is_completing[i] = (state[i] == COMPLETING);
    assign is_sent[i] = (state[i] == SENT);
    assign is_notice[i] = (state[i] == NOTICE);
    assign is_busy[i] = !is_free[i];
  end

  // Allocate the lowest free entry
  always_comb begin
    alloc_slot = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (is_free[i]) begin
        alloc_slot = TABLE_W'(i);
      end
    end
  end

  // Keep the allocation order in an age matrix. An entry is stamped youngest
  // again in the cycle after its notice is made, and only then may be picked,
  // so notices leave in the order made.
  for (genvar i = 0; i < N; i++) begin : g_age_row
    for (genvar j = 0; j < N; j++) begin : g_age_col
      if (i < j) begin : g_pair
        logic i_older;

        always_ff @(posedge clk) begin
          if (stamp[j] && !stamp[i]) begin
            i_older <= 1'b1;
          end else if (stamp[i] && !stamp[j]) begin
            i_older <= 1'b0;
          end
        end

        assign older[i * N + j] = i_older;
        assign older[j * N + i] = !i_older;
      end else if (i == j) begin : g_self
        assign older[i * N + j] = 1'b0;
      end
    end
  end

  // Look up the Rx header: compare fields now, pick the oldest sent entry next cycle
  logic [N-1:0] same_endpoint;
  logic         lookup_valid;
  logic         lookup_matchable;
  logic         lookup_completes;
  logic [1:0]   lookup_status;
  logic [N-1:0] match_candidates;
  logic [N-1:0] match_pick;
  logic         match_found;
  logic         match_final;
  logic [N-1:0] answer_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= header_valid;
    end
    lookup_matchable <= header_matchable;
    lookup_completes <= header_completes;
    lookup_status <= header_status;
    for (int i = 0; i < N; i++) begin
      same_endpoint[i] <= (device[i] == header_device) && (endpoint[i] == header_endpoint);
    end
  end

  assign match_candidates = same_endpoint & is_sent & {N{lookup_valid && lookup_matchable}};

  rpm_oldest_pick #(
    .ENTRIES(N)
  ) u_match_pick (
    .older     (older),
    .candidates(match_candidates),
    .pick      (match_pick)
  );

  assign match_found = |match_candidates;
  assign match_final = match_found && lookup_completes;
  assign answer_now = match_pick & {N{!lookup_completes}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= lookup_valid;
    end
    result_matched <= match_found;
    result_cpl <= match_final;
    result_status <= match_final ? lookup_status : STATUS_GOOD;
    result_tag <= '0;
    result_slot <= '0;
    for (int i = 0; i < N; i++) begin
      if (match_pick[i]) begin
        result_tag <= tag[i];
        result_slot <= TABLE_W'(i);
      end
    end
  end

  // Hold the end of a transaction while a non-final answer to it is written,
  // so that the answer goes up before the transaction's completion
  logic [N-1:0] result_hold;
  logic [N-1:0] hold;

  for (genvar i = 0; i < N; i++) begin : g_hold
    assign result_hold[i] = result_valid && result_matched && !result_cpl && (result_slot == TABLE_W'(i));
  end

  assign hold = answering | result_hold | answer_now;

  // Mark the oldest left packet as sent for each packet the link layer took
  logic [5:0]   sent_seen;
  logic         sent_event;
  logic [N-1:0] sent_pick;

  assign sent_event = (sent_count != sent_seen) && !link_down && (|is_left);

  rpm_oldest_pick #(
    .ENTRIES(N)
  ) u_sent_pick (
    .older     (older),
    .candidates(is_left),
    .pick      (sent_pick)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || sent_clear) begin
      sent_seen <= '0;
    end else if (sent_event) begin
      sent_seen <= sent_seen + 1'b1;
    end
  end

  // Send notices one a cycle, oldest first
  logic [N-1:0] notice_pick;

  logic [N-1:0] new_notice;

  rpm_oldest_pick #(
    .ENTRIES(N)
  ) u_notice_pick (
    .older     (older),
    .candidates(is_notice & ~new_notice),
    .pick      (notice_pick)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_valid <= 1'b0;
    end else begin
      notice_valid <= |notice_pick;
    end
    notice_tag <= '0;
    notice_status <= '0;
    notice_device <= '0;
    notice_direction <= 1'b0;
    notice_endpoint <= '0;
    for (int i = 0; i < N; i++) begin
      if (notice_pick[i]) begin
        notice_tag <= tag[i];
        notice_status <= status[i];
        notice_device <= device[i];
        notice_direction <= direction[i];
        notice_endpoint <= endpoint[i];
      end
    end
  end

  // Register the pending flag from the next state, so that a packet never
  // commits ahead of a notice made in the cycle before
  logic [N-1:0] becomes_notice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_pending <= 1'b0;
    end else begin
      notice_pending <= (|is_notice) || (|becomes_notice);
    end
  end

  // Timeout setting, compared with the age at each tick
  logic timeouts_on;

  assign timeouts_on = (cfg_timeout != 8'd0);

  // A timeout decision holds only for the TIMEOUT value that it was taken
  // against: in the cycle in which the value changes, no entry acts on an
  // earlier decision, and the decision is dropped unless a tick takes it
  // again against the new value.
  logic [7:0] timeout_q;
  logic       timeout_changed;

  always_ff @(posedge clk) begin
    timeout_q <= cfg_timeout;
  end

  assign timeout_changed = (timeout_q != cfg_timeout);

  // Judge nothing before the first reset. The initial value serves simulation
  // only, since synthesis removes a flop that nothing but assertions reads.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_applied <= 1'b1;
    end
  end

  // Per-entry state
  for (genvar i = 0; i < N; i++) begin : g_entry
    logic   alloc_hit;
    logic   left_hit;
    logic   flush_hit;
    logic   sent_hit;
    logic   commit_hit;
    logic   abort_hit;
    logic   ends;
    state_t next_state;
    logic [1:0] next_status;
    logic   fields_clk;
    logic   age_clk;
    logic   start_timer;

    assign alloc_hit = alloc_valid && (alloc_slot == TABLE_W'(i));
    assign left_hit = left_valid && (event_slot == TABLE_W'(i));
    assign flush_hit = flush_valid && (event_slot == TABLE_W'(i));
    assign sent_hit = sent_event && sent_pick[i];
    assign commit_hit = commit_valid && (commit_slot == TABLE_W'(i));
    assign abort_hit = abort_valid && (abort_slot == TABLE_W'(i));

    always_comb begin
      next_state = state[i];
      next_status = status[i];
      case (state[i])
        FREE: begin
          if (alloc_hit) begin
            next_state = QUEUED;
          end
        end
        QUEUED: begin
          if (flush_hit) begin
            next_state = NOTICE;
            next_status = STATUS_LINK_RESET;
          end else if (left_hit) begin
            next_state = LEFT;
          end
        end
        LEFT: begin
          if (link_down) begin
            next_state = NOTICE;
            next_status = STATUS_LINK_RESET;
          end else if (sent_hit) begin
            next_state = no_response[i] ? NOTICE : SENT;
            next_status = STATUS_GOOD;
          end
        end
        SENT: begin
          if (match_final && match_pick[i]) begin
            next_state = COMPLETING;
          end else if (link_down && !hold[i]) begin
            next_state = NOTICE;
            next_status = STATUS_LINK_RESET;
          end else if (expired[i] && timeouts_on && !timeout_changed && !hold[i]) begin
            next_state = NOTICE;
            next_status = STATUS_TIMEOUT;
          end
        end
        COMPLETING: begin
          if (commit_hit) begin
            next_state = FREE;
          end else if (abort_hit) begin
            next_state = NOTICE;
            next_status = STATUS_LINK_RESET;
          end
        end
        NOTICE: begin
          if (notice_pick[i]) begin
            next_state = FREE;
          end
        end
        default: begin
          next_state = FREE;
        end
      endcase
    end

    assign ends = (next_state == NOTICE) && (state[i] != NOTICE);
    assign becomes_notice[i] = (next_state == NOTICE);
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        new_notice[i] <= 1'b0;
      end else begin
        new_notice[i] <= ends;
      end
    end

    assign stamp[i] = alloc_hit || new_notice[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[i] <= FREE;
        status[i] <= STATUS_GOOD;
      end else begin
        state[i] <= next_state;
        status[i] <= next_status;
      end
    end

    // Store the request's fields on allocation
    rpm_clock_gate u_fields_gate (
      .clk    (clk),
      .enable (alloc_hit),
      .scan_en(scan_en),
      .gclk   (fields_clk)
    );

    logic [19:0] fields;

    always_ff @(posedge fields_clk) begin
      fields <= {alloc_tag, alloc_device, alloc_endpoint, alloc_direction, alloc_no_response};
    end

    assign {tag[i], device[i], endpoint[i], direction[i], no_response[i]} = fields;

    // Count ticks from the link layer's acceptance of the last word, and stop
    // counting while an answer to the transaction is being written
    assign start_timer = sent_hit;

    rpm_clock_gate u_age_gate (
      .clk    (clk),
      .enable (start_timer || (tick && is_sent[i] && !hold[i])),
      .scan_en(scan_en),
      .gclk   (age_clk)
    );

    logic [7:0] ticks;

    always_ff @(posedge age_clk) begin
      if (start_timer) begin
        ticks <= '0;
      end else if (ticks != 8'hFF) begin
        ticks <= ticks + 1'b1;
      end
    end

    assign age[i] = ticks;

    // Check that every event finds its entry in the state it expects
    a_tx_event_on_queued: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
      !(left_hit || flush_hit) || is_queued[i]);
    a_commit_on_completing: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
      !(commit_hit || abort_hit) || is_completing[i]);

    always_ff @(posedge clk) begin
      if (!rst_n || !is_sent[i]) begin
        expired[i] <= 1'b0;
      end else if (tick && !hold[i] && timeouts_on && (age[i] >= cfg_timeout)) begin
        expired[i] <= 1'b1;
      end else if (timeout_changed) begin
        expired[i] <= 1'b0;
      end
    end
  end

  // Check the transaction bookkeeping
  logic [N-1:0] same_tag;

  for (genvar i = 0; i < N; i++) begin : g_same_tag
    assign same_tag[i] = is_busy[i] && (tag[i] == alloc_tag);
  end

  a_alloc_has_free: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
    !alloc_valid || (|is_free));
  a_no_outstanding_tag_granted: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
    !alloc_valid || !(|same_tag));
  a_sent_has_left: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied || link_down)
    (sent_count == sent_seen) || (|is_left));
  a_one_pick: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
    ((match_pick & (match_pick - 1'b1)) == '0) && ((sent_pick & (sent_pick - 1'b1)) == '0)
    && ((notice_pick & (notice_pick - 1'b1)) == '0));

endmodule
