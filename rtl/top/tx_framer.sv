// Transmit framer

module tx_framer
  import ilkn_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         m_valid,
  input  logic         m_head,
  input  logic         m_end,
  input  logic         m_sop,
  input  logic         m_eop,
  input  logic [4:0]   m_bytes,
  input  logic [7:0]   m_chan,
  input  logic [255:0] m_data,
  output logic         start_ok,

  input  logic [255:0] req_xoff,

  output logic [255:0] tx_data,
  output logic [7:0]   tx_header,
  output logic         tx_valid
);

  // State reached from all ones across 1 to 4 words of zeros
  function automatic logic [4:1][23:0] ones_after();
    logic [4:1][23:0] states;
    for (int n = 1; n <= 4; n++) begin
      states[n] = crc24_shift(CRC24_INIT, n);
    end
    return states;
  endfunction

  localparam logic [23:0][63:0]      WORD_MAP = CRC24_DATA_MATRIX;
  localparam logic [4:1][23:0][23:0] ZERO_MAP = CRC24_SHIFT_MATRIX[4:1];
  localparam logic [4:1][23:0]       ONES_MAP = ones_after();

  function automatic logic [23:0] map_word(input logic [63:0] word);
    logic [23:0] result;
    for (int b = 0; b < 24; b++) begin
      result[b] = ^(WORD_MAP[b] & word);
    end
    return result;
  endfunction

  function automatic logic [23:0] map_state(input logic [23:0][23:0] rows, input logic [23:0] state);
    logic [23:0] result;
    for (int b = 0; b < 24; b++) begin
      result[b] = ^(rows[b] & state);
    end
    return result;
  endfunction

  // Idle word sent in reset. Every calendar bit is XOFF and Reset Calendar stays
  // clear, so the far end marks all 16 slots XOFF within four cycles wherever its
  // calendar stands.
  localparam logic [63:0] RESET_BODY = control_word(TYPE_IDLE, 1'b0, EOP_NONE, 1'b0, 16'h0000, 8'h00);
  localparam logic [63:0] RESET_IDLE = RESET_BODY | {40'd0, crc24_field(crc24_word(CRC24_INIT, RESET_BODY))};

  typedef struct packed {
    logic        ctrl;
    logic [63:0] word;
  } slot_t;

  // Stage 1: control words, calendar and compaction

  logic [1:0]        backlog_count;
  slot_t [2:0]       backlog;
  logic              close_pending;
  logic [3:0]        close_format;
  logic [3:0]        cal_slot;

  logic [5:0]        word_bytes;
  logic [2:0]        word_count;
  logic [3:0]        word_format;
  logic              short_burst;
  logic [2:0]        pad_count;
  logic [3:0][15:0]  calendar;
  logic [3:0]        reset_calendar;
  slot_t [4:0]       fresh;
  logic [2:0]        fresh_count;
  logic              fresh_ctrl;
  logic              close_after;
  logic [2:0]        total;
  slot_t [6:0]       shift_one;
  slot_t [6:0]       shift_two;
  slot_t [6:0]       position;
  logic [2:0]        fill_count;

  // Size the merge word
  assign word_bytes = (m_bytes == 5'd0) ? 6'd32 : {1'b0, m_bytes};
  assign word_count = m_eop ? 3'((word_bytes + 6'd7) >> 3) : 3'd4;
  assign word_format = m_eop ? {1'b1, word_bytes[2:0]} : EOP_NONE;

  // Pad a burst of fewer than four data words with idle words to BurstShort
  assign short_burst = m_valid & m_head & m_end & (word_count < 3'(BURST_SHORT_WORDS));
  assign pad_count = short_burst ? 3'(BURST_SHORT_WORDS) - word_count : 3'd0;

  // Look up the next four calendar slots
  always_comb begin
    logic [3:0] slot;
    for (int j = 0; j < 4; j++) begin
      slot = cal_slot + 4'(j);
      calendar[j] = ~req_xoff[16 * slot +: 16];
      reset_calendar[j] = slot == 4'd0;
    end
  end

  // Collect this cycle's new slots
  always_comb begin
    logic [1:0] pad;
    pad = 2'd0;
    fresh = '0;
    fresh_count = 3'd0;
    fresh_ctrl = 1'b0;
    if (m_valid && m_head) begin
      fresh[0].ctrl = 1'b1;
      fresh[0].word = control_word(TYPE_BURST, m_sop, close_pending ? close_format : EOP_NONE,
                                   reset_calendar[0], calendar[0], m_chan);
      for (int k = 0; k < 4; k++) begin
        fresh[k + 1].word = m_data[255 - 64 * k -: 64];
      end
      for (int k = 1; k < 4; k++) begin
        pad = 2'(3'(k) - word_count) + 2'd1;
        if (short_burst && 3'(k) >= word_count) begin
          fresh[k + 1].ctrl = 1'b1;
          fresh[k + 1].word = control_word(TYPE_IDLE, 1'b0, (3'(k) == word_count) ? word_format : EOP_NONE,
                                           reset_calendar[pad], calendar[pad], 8'h00);
        end
      end
      fresh_count = word_count + pad_count + 3'd1;
      fresh_ctrl = 1'b1;
    end else if (m_valid) begin
      for (int k = 0; k < 4; k++) begin
        fresh[k].word = m_data[255 - 64 * k -: 64];
      end
      fresh_count = word_count;
    end else if (close_pending) begin
      fresh[0].ctrl = 1'b1;
      fresh[0].word = control_word(TYPE_IDLE, 1'b0, close_format, reset_calendar[0], calendar[0], 8'h00);
      fresh_count = 3'd1;
      fresh_ctrl = 1'b1;
    end
  end

  assign close_after = m_valid & m_end & ~short_burst;
  assign total = 3'(backlog_count) + fresh_count;
  assign fill_count = (total < 3'd4) ? 3'd4 - total : 3'd0;

  // Shift the new slots behind the backlog, by one then by two
  always_comb begin
    for (int j = 0; j < 7; j++) begin
      if (backlog_count[0]) begin
        shift_one[j] = (j >= 1 && j <= 5) ? fresh[j - 1] : '0;
      end else begin
        shift_one[j] = (j <= 4) ? fresh[j] : '0;
      end
    end
    for (int j = 0; j < 7; j++) begin
      if (backlog_count[1]) begin
        shift_two[j] = (j >= 2) ? shift_one[j - 2] : '0;
      end else begin
        shift_two[j] = shift_one[j];
      end
    end
  end

  // Fill the group with idle words; the first one closes a finished burst
  always_comb begin
    logic [1:0] offset;
    logic       closing;
    for (int j = 0; j < 7; j++) begin
      offset = 2'(3'(j) - total) + 2'(fresh_ctrl);
      closing = (3'(j) == total) & close_after;
      if (3'(j) < 3'(backlog_count)) begin
        position[j] = backlog[j < 3 ? j : 0];
      end else if (3'(j) < total) begin
        position[j] = shift_two[j];
      end else begin
        position[j].ctrl = 1'b1;
        position[j].word = control_word(TYPE_IDLE, 1'b0, closing ? word_format : EOP_NONE,
                                        reset_calendar[offset], calendar[offset], 8'h00);
      end
    end
  end

  // Let the merge start a burst whose head comes next cycle only onto a backlog of 2 slots or less
  assign start_ok = total <= 3'd6;

  logic        f1_valid;
  slot_t [3:0] f1_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog_count <= 2'd0;
      close_pending <= 1'b0;
      cal_slot <= 4'd0;
      f1_valid <= 1'b0;
    end else begin
      backlog_count <= (total > 3'd4) ? 2'(total - 3'd4) : 2'd0;
      close_pending <= close_after & (total >= 3'd4);
      cal_slot <= cal_slot + 4'(fresh_ctrl) + 4'(pad_count) + 4'(fill_count);
      f1_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (close_after) begin
      close_format <= word_format;
    end
    for (int i = 0; i < 3; i++) begin
      backlog[i] <= position[4 + i];
    end
    for (int k = 0; k < 4; k++) begin
      f1_slot[k] <= position[k];
    end
  end

  // Stage 2: CRC contribution of each slot

  logic              c1_valid;
  slot_t [3:0]       c1_slot;
  logic [3:0][23:0]  c1_part;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= f1_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      c1_slot[k] <= f1_slot[k];
      c1_part[k] <= map_word(f1_slot[k].word);
    end
  end

  // Stage 3: sum each slot's contributions back to its segment start

  logic [3:0][23:0] segment_sum;
  logic [3:0]       carry_in;

  // A control word ends its segment, so the next slot starts again from all ones
  always_comb begin
    logic [2:0] start;
    for (int k = 0; k < 4; k++) begin
      start = 3'd0;
      for (int j = 0; j < k; j++) begin
        if (c1_slot[j].ctrl) begin
          start = 3'(j + 1);
        end
      end
      segment_sum[k] = c1_part[k];
      for (int i = 0; i < k; i++) begin
        if (3'(i) >= start) begin
          segment_sum[k] = segment_sum[k] ^ map_state(ZERO_MAP[k - i], c1_part[i]);
        end
      end
      for (int m = 1; m <= k; m++) begin
        if (start == 3'(m)) begin
          segment_sum[k] = segment_sum[k] ^ ONES_MAP[k + 1 - m];
        end
      end
      carry_in[k] = start == 3'd0;
    end
  end

  logic              c2_valid;
  slot_t [3:0]       c2_slot;
  logic [3:0][23:0]  c2_sum;
  logic [3:0]        c2_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
    end
  end

  always_ff @(posedge clk) begin
    c2_slot <= c1_slot;
    c2_sum <= segment_sum;
    c2_carry <= carry_in;
  end

  // Stage 4: close each control word's CRC and load the TX flops

  logic [23:0]      crc_state;
  logic [3:0][23:0] slot_state;
  logic [255:0]     group_data;
  logic [7:0]       group_header;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_state[k] = c2_sum[k];
      if (c2_carry[k]) begin
        slot_state[k] = slot_state[k] ^ map_state(ZERO_MAP[k + 1], crc_state);
      end
      if (c2_slot[k].ctrl) begin
        group_data[255 - 64 * k -: 64] = {c2_slot[k].word[63:24], crc24_field(slot_state[k])};
        group_header[7 - 2 * k -: 2] = HEADER_CONTROL;
      end else begin
        group_data[255 - 64 * k -: 64] = c2_slot[k].word;
        group_header[7 - 2 * k -: 2] = HEADER_DATA;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_state <= CRC24_INIT;
    end else if (c2_valid) begin
      crc_state <= c2_slot[3].ctrl ? CRC24_INIT : slot_state[3];
    end
  end

  // Send XOFF idles until the pipeline has filled after reset
  always_ff @(posedge clk) begin
    if (!rst_n || !c2_valid) begin
      tx_data <= {4{RESET_IDLE}};
      tx_header <= {4{HEADER_CONTROL}};
    end else begin
      tx_data <= group_data;
      tx_header <= group_header;
    end
  end

  // The PHY takes a word group in every cycle, in reset too
  always_ff @(posedge clk) begin
    tx_valid <= 1'b1;
  end

endmodule
