// Tx tag stripping and header generation

module rpm_tx_strip
  import rpm_pkg::*;
#(
  localparam int TABLE_W = ceil_log2(DESC_DEPTH)
) (
  input  logic               clk,
  input  logic               rst_n,

  // Request beats from the switch
  input  logic               dn_valid,
  input  logic [127:0]       dn_data,
  input  logic [15:0]        dn_keep,
  input  logic               dn_last,
  input  logic [6:0]         dn_tag,
  input  logic               link_down,

  // New outstanding transaction
  output logic               alloc_valid,
  output logic [6:0]         alloc_tag,
  output logic [6:0]         alloc_device,
  output logic [3:0]         alloc_endpoint,
  output logic               alloc_direction,
  output logic               alloc_no_response,
  input  logic [TABLE_W-1:0] alloc_slot,

  // Beats and descriptors to the Tx buffer
  output logic               write_valid,
  output logic [127:0]       write_data,
  output logic               desc_push,
  output logic [6:0]         desc_beats,
  output logic [1:0]         desc_words,
  output logic [TABLE_W-1:0] desc_slot,
  output logic               desc_cut
);

  logic               in_request;
  logic               dropping;
  logic [6:0]         remaining;
  logic [6:0]         written;
  logic [TABLE_W-1:0] slot;
  logic               header;
  logic [15:0]        length;
  logic [6:0]         length_beats;
  logic               last;

  assign header = dn_valid && !in_request && !dropping;

  // Beats of a request from its length, 65 at most
  assign length = dn_data[63:48];
  assign length_beats = (length > 16'd1024) ? 7'(MAX_TX_BEATS) : 7'((11'(length) + 11'd15) >> 4) + 7'd1;

  // End at tlast or at the beat that the length gives, whichever comes first
  assign last = dn_last || (header ? (length == 16'd0) : (remaining == 7'd1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_request <= 1'b0;
      dropping <= 1'b0;
      remaining <= '0;
      written <= '0;
      slot <= '0;
    end else if (dn_valid) begin
      if (dropping) begin
        dropping <= !dn_last;
      end else begin
        in_request <= !last;
        dropping <= last && !dn_last;
        remaining <= header ? length_beats - 7'd1 : remaining - 7'd1;
        written <= header ? 7'd1 : written + 7'd1;
        if (header) begin
          slot <= alloc_slot;
        end
      end
    end
  end

  // Take the tag and match fields from the header beat
  assign alloc_valid = header;
  assign alloc_tag = dn_tag;
  assign alloc_device = dn_data[31:25];
  assign alloc_endpoint = dn_data[43:40];
  assign alloc_direction = dn_data[39];
  assign alloc_no_response = dn_data[66];

  // Send the words of the last beat whose byte enables are set, packed down
  logic [3:0]   word_kept;
  logic [2:0]   kept_count;
  logic [127:0] packed_data;
  logic         trim;
  logic         empty_last;

  for (genvar k = 0; k < 4; k++) begin : g_word_kept
    assign word_kept[k] = (dn_keep[4*k +: 4] != 4'd0);
  end

  assign kept_count = 3'(word_kept[0]) + 3'(word_kept[1]) + 3'(word_kept[2]) + 3'(word_kept[3]);
  assign trim = last && !header;
  assign empty_last = trim && (kept_count == 3'd0);

  always_comb begin
    packed_data = dn_data;
    case (word_kept)
      4'b0010: packed_data[31:0] = dn_data[63:32];
      4'b0100: packed_data[31:0] = dn_data[95:64];
      4'b1000: packed_data[31:0] = dn_data[127:96];
      4'b0101: packed_data[63:0] = {dn_data[95:64], dn_data[31:0]};
      4'b0110: packed_data[63:0] = dn_data[95:32];
      4'b1001: packed_data[63:0] = {dn_data[127:96], dn_data[31:0]};
      4'b1010: packed_data[63:0] = {dn_data[127:96], dn_data[63:32]};
      4'b1100: packed_data[63:0] = dn_data[127:64];
      4'b1011: packed_data[95:0] = {dn_data[127:96], dn_data[63:0]};
      4'b1101: packed_data[95:0] = {dn_data[127:64], dn_data[31:0]};
      4'b1110: packed_data[95:0] = dn_data[127:32];
      default: packed_data = dn_data;
    endcase
  end

  // Clear the block's own fields in word 2. A last beat without any byte
  // enable adds no word, so it is not written and the packet ends a beat
  // earlier.
  assign write_valid = dn_valid && !dropping && !empty_last;

  always_comb begin
    if (header) begin
      write_data = {dn_data[127:67], 3'd0, dn_data[63:0]};
    end else if (trim) begin
      write_data = packed_data;
    end else begin
      write_data = dn_data;
    end
  end

  // Mark a request that the link was down for before its last beat, so that
  // it is flushed even when that beat comes after the link is up again. A
  // link that is down at the last beat is seen when the descriptor is taken.
  logic cut;

  always_ff @(posedge clk) begin
    if (!rst_n || desc_push) begin
      cut <= 1'b0;
    end else if ((in_request || header) && link_down) begin
      cut <= 1'b1;
    end
  end

  // Queue a descriptor with the last beat
  assign desc_push = dn_valid && !dropping && last;
  assign desc_cut = cut;
  assign desc_beats = header ? 7'd1 : (empty_last ? written : written + 7'd1);
  assign desc_words = (header || empty_last) ? 2'd0 : kept_count[1:0];
  assign desc_slot = header ? alloc_slot : slot;

endmodule
