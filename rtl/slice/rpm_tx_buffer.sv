// Tx packet buffer and read-out

module rpm_tx_buffer
  import rpm_pkg::*;
#(
  localparam int TABLE_W = ceil_log2(DESC_DEPTH)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Beats and descriptors from the tag stripper
  input  logic               write_valid,
  input  logic [127:0]       write_data,
  input  logic               desc_push,
  input  logic [6:0]         desc_beats,
  input  logic [1:0]         desc_words,
  input  logic [TABLE_W-1:0] desc_slot,
  input  logic               desc_cut,

  // Port state and transaction events
  input  logic               link_down,
  output logic               left_valid,
  output logic               flush_valid,
  output logic [TABLE_W-1:0] event_slot,

  // Beats to the unpacker
  input  logic               read_allow,
  output logic               beat_valid,
  output logic [127:0]       beat_data,
  output logic               beat_last,
  output logic [1:0]         beat_words,
  output logic               beat_abort
);

  localparam int DESC_W = 10 + TABLE_W;

  logic [DESC_W-1:0]  desc_head;
  logic               desc_empty;
  logic               desc_pop;
  logic [6:0]         head_beats;
  logic [1:0]         head_words;
  logic [TABLE_W-1:0] head_slot;
  logic               head_cut;

  rpm_flop_fifo #(
    .WIDTH(DESC_W),
    .DEPTH(DESC_DEPTH)
  ) u_desc_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (desc_push),
    .push_data({desc_cut, desc_beats, desc_words, desc_slot}),
    .pop      (desc_pop),
    .head     (desc_head),
    .empty    (desc_empty),
    .count    ()
  );

  assign {head_cut, head_beats, head_words, head_slot} = desc_head;

  // Take the next packet: send it, or flush it while the link is down or
  // when the link was down while it came in
  logic       reader_active;
  logic [7:0] read_ptr;
  logic [7:0] packet_start;
  logic [6:0] packet_beats;
  logic [1:0] packet_words;
  logic [6:0] beat_index;
  logic       read_go;
  logic       read_done;
  logic       read_before;

  assign desc_pop = !reader_active && !desc_empty;
  assign left_valid = desc_pop && !link_down && !head_cut;
  assign flush_valid = desc_pop && (link_down || head_cut);
  assign event_slot = head_slot;

  // Read in cycles the switch leaves free, at most every other cycle
  assign read_go = reader_active && !link_down && read_allow && !write_valid && !read_before;
  assign read_done = read_go && (beat_index == packet_beats - 7'd1);
  assign beat_abort = reader_active && link_down;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reader_active <= 1'b0;
      read_ptr <= '0;
      beat_index <= '0;
      read_before <= 1'b0;
    end else begin
      read_before <= read_go;
      if (flush_valid) begin
        read_ptr <= read_ptr + 8'(head_beats);
      end else if (left_valid) begin
        reader_active <= 1'b1;
        beat_index <= '0;
      end else if (beat_abort || read_done) begin
        reader_active <= 1'b0;
        read_ptr <= packet_start + 8'(packet_beats);
      end else if (read_go) begin
        beat_index <= beat_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (desc_pop) begin
      packet_start <= read_ptr;
      packet_beats <= head_beats;
      packet_words <= head_words;
    end
  end

  // The switch writes take every cycle they need
  logic [7:0] write_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else if (write_valid) begin
      write_ptr <= write_ptr + 1'b1;
    end
  end

  rpm_ram_256x128 u_ram (
    .clk  (clk),
    .ce   (write_valid || read_go),
    .we   (write_valid),
    .addr (write_valid ? write_ptr : packet_start + 8'(beat_index)),
    .wdata(write_data),
    .rdata(beat_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= read_go;
    end
    beat_last <= read_done;
    beat_words <= packet_words;
  end

endmodule
