// Testbench package

package tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // run state
  string test = "workload";
  int unsigned seed = 1;
  int errors;
  longint cycle;
  real period_ns = 1.0;
  bit core_in_reset = 1;

  // The outputs start from unknown state, so none is judged until the first core reset has reached them.
  bit core_reset_taken = 0;

  // events since the last core reset, for the counters
  int part_requests[4];
  int part_returns[4];
  int part_cipher_errors[4];
  int part_tag_errors[4];
  int part_length_errors[4];
  int part_tag_changes[4];
  int part_delivered[4];
  int part_long[4];
  int part_bursts[4];
  int part_error_drops[4];
  int tx_bursts_since_reset;

  // random numbers
  // Each process that draws in a clock edge has a stream of its own: the simulator orders processes of one edge
  // differently from build to build, and a shared stream then gives a seed a different draw in each build.
  localparam int STREAM_TEST = 0;
  localparam int STREAM_RX = 1;
  localparam int STREAM_LINK = 2;
  localparam int STREAMS = STREAM_LINK + 4;
  int unsigned rng[STREAMS];

  function automatic void set_seed(int unsigned value);
    for (int stream = 0; stream < STREAMS; stream++) begin
      rng[stream] = (value + 101 * stream) * 32'h9e37_79b9 + 32'h6d2b_79f5;
      if (rng[stream] == 0)
        rng[stream] = 1;
    end
  endfunction

  function automatic int unsigned rand32(int stream = STREAM_TEST);
    rng[stream] = rng[stream] ^ (rng[stream] << 13);
    rng[stream] = rng[stream] ^ (rng[stream] >> 17);
    rng[stream] = rng[stream] ^ (rng[stream] << 5);
    return rng[stream];
  endfunction

  function automatic int rand_below(int n, int stream = STREAM_TEST);
    if (n <= 1)
      return 0;
    return int'(rand32(stream) % n);
  endfunction

  function automatic bit chance(int percent, int stream = STREAM_TEST);
    return rand_below(100, stream) < percent;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // CRC24 of Interlaken: bit 63 of each word first, all ones at the start, inverted at the end
  localparam logic [23:0] CRC24_POLY = 24'h328b63;

  function automatic logic [23:0] crc24_word(logic [23:0] crc, logic [63:0] word);
    logic feedback;
    for (int i = 63; i >= 0; i--) begin
      feedback = crc[23] ^ word[i];
      crc = {crc[22:0], 1'b0};
      if (feedback)
        crc = crc ^ CRC24_POLY;
    end
    return crc;
  endfunction

  function automatic logic [23:0] crc24_byte(logic [23:0] crc, logic [7:0] value);
    logic feedback;
    for (int i = 7; i >= 0; i--) begin
      feedback = crc[23] ^ value[i];
      crc = {crc[22:0], 1'b0};
      if (feedback)
        crc = crc ^ CRC24_POLY;
    end
    return crc;
  endfunction

  // Check the CRC24 against the two values that the interface gives.
  function automatic void crc24_self_test();
    logic [23:0] crc;
    string text;
    text = "123456789";
    crc = 24'hffffff;
    for (int i = 0; i < text.len(); i++)
      crc = crc24_byte(crc, text[i]);
    if (~crc != 24'hb4f3e6)
      fail($sformatf("bench CRC24 of 123456789 is %h", ~crc));
    crc = ~crc24_word(24'hffffff, 64'h8000_0000_0000_0000);
    if (crc != 24'hd63dba)
      fail($sformatf("bench CRC24 of the idle word is %h", crc));
  endfunction

  // Interlaken word fields
  localparam logic [1:0] HDR_DATA = 2'b01;
  localparam logic [1:0] HDR_CTRL = 2'b10;

  function automatic logic [63:0] control_word(bit burst, bit sop, logic [3:0] eop_format, bit reset_calendar,
                                               logic [15:0] calendar, logic [7:0] channel);
    logic [63:0] word;
    word = '0;
    word[63] = 1'b1;
    word[62] = burst;
    word[61] = sop;
    word[60:57] = eop_format;
    word[56] = reset_calendar;
    word[55:40] = calendar;
    word[39:32] = channel;
    return word;
  endfunction

  // packets of the far end
  class packet;
    int id;
    int chan;
    int len;
    byte unsigned data[];
    int checksum;
    int handles[$];
    bit must_drop;
    bit may_drop;
    bit started;
    bit closed;
    bit requested;
    bit delivered;
    bit filler;
    longint close_cycle;
    longint sop_cycle;
    string drop_reason;
  endclass

  typedef byte unsigned byte_array_t[];

  packet packets[int];
  int next_id = 1;

  function automatic byte unsigned fill_byte(int id, int index);
    int unsigned x;
    x = id * 32'h9e37_79b1 + index * 32'h85eb_ca6b;
    x = x ^ (x >> 15);
    x = x * 32'h2c1b_3c6d;
    x = x ^ (x >> 12);
    return x[7:0];
  endfunction

  // Put the packet's id, channel and length in its first bytes, so that a stray packet can be named.
  function automatic packet make_packet(int chan, int len);
    packet p;
    p = new;
    p.id = next_id;
    next_id++;
    p.chan = chan;
    p.len = len;
    p.data = new[len];
    for (int i = 0; i < len; i++)
      p.data[i] = fill_byte(p.id, i);
    if (len >= 8) begin
      p.data[0] = p.id[31:24];
      p.data[1] = p.id[23:16];
      p.data[2] = p.id[15:8];
      p.data[3] = p.id[7:0];
      p.data[4] = chan[7:0];
      p.data[5] = len[15:8];
      p.data[6] = len[7:0];
      p.data[7] = 8'ha5;
    end
    p.checksum = 0;
    for (int i = 0; i < len; i++)
      p.checksum = (p.checksum + p.data[i]) & 32'hffff;
    packets[p.id] = p;
    return p;
  endfunction

  function automatic int header_id(byte_array_t data);
    if (data.size() < 8 || data[7] != 8'ha5)
      return -1;
    return {data[0], data[1], data[2], data[3]};
  endfunction

  // cipher transform
  int expand_fixed = -1;

  // When set, return 1 to return_short bytes after the request's whole 256-byte bursts, so that the return's last
  // burst is that short and a return can be shorter than its request.
  int return_short;

  function automatic int expansion(int handle, int len);
    if (return_short > 0)
      return len / 256 * 256 + 1 + (len * 7 + handle) % return_short - len;
    if (expand_fixed >= 0)
      return expand_fixed;
    return (len * 5 + handle * 3) % 65;
  endfunction

  function automatic byte unsigned key_byte(int handle, int index);
    int unsigned x;
    x = (handle + 1) * 32'h0100_0193 ^ index * 32'h9e37_79b9;
    x = x ^ (x >> 13);
    x = x * 32'h5bd1_e995;
    x = x ^ (x >> 15);
    return x[7:0];
  endfunction

  function automatic byte unsigned trailer_byte(int checksum, int handle, int len, int index);
    int value;
    value = checksum + handle + handle / 256 * 3 + len + index * 29;
    return value[7:0];
  endfunction

  function automatic byte_array_t cipher_output(byte_array_t data, int handle);
    byte_array_t result;
    int len;
    int checksum;
    int extra;
    len = data.size();
    extra = expansion(handle, len);
    result = new[len + extra];
    checksum = 0;
    for (int i = 0; i < len; i++) begin
      if (i < len + extra)
        result[i] = data[i] ^ key_byte(handle, i);
      checksum = (checksum + data[i]) & 32'hffff;
    end
    for (int j = 0; j < extra; j++)
      result[len + j] = trailer_byte(checksum, handle, len, j);
    return result;
  endfunction

  function automatic byte unsigned expected_byte(packet p, int handle, int index);
    if (index < p.len)
      return p.data[index] ^ key_byte(handle, index);
    return trailer_byte(p.checksum, handle, p.len, index - p.len);
  endfunction

  // packets started by the far end, by channel in SOP order, and the one open on each channel
  packet exp_q[256][$];
  packet open_pkt[256];

  // handles as configured through the register slave
  int handle_of[256];
  int handle_pending[256];
  longint handle_write_start[256];
  localparam int HANDLE_RACE_MARGIN = 16;

  // Allow the new handle to a packet whose SOP may reach the context pipeline after the write, because the order is free there.
  function automatic void handle_write_begin(int chan, int value);
    handle_pending[chan] = value;
    handle_write_start[chan] = cycle;
    for (int i = 0; i < exp_q[chan].size(); i++)
      if (exp_q[chan][i].sop_cycle >= cycle - HANDLE_RACE_MARGIN && !exp_q[chan][i].delivered)
        exp_q[chan][i].handles.push_back(value);
    if (open_pkt[chan] != null)
      if (open_pkt[chan].started && open_pkt[chan].sop_cycle >= cycle - HANDLE_RACE_MARGIN)
        open_pkt[chan].handles.push_back(value);
  endfunction

  function automatic void handle_write_end(int chan, bit okay);
    if (handle_pending[chan] < 0)
      return;
    if (okay)
      handle_of[chan] = handle_pending[chan];
    handle_pending[chan] = -1;
  endfunction

  function automatic void bind_handle(packet p);
    int c;
    c = p.chan;
    p.handles.delete();
    p.handles.push_back(handle_of[c]);
    if (handle_pending[c] >= 0)
      p.handles.push_back(handle_pending[c]);
  endfunction

  function automatic bit handle_allowed(packet p, int handle);
    foreach (p.handles[i])
      if (p.handles[i] == handle)
        return 1;
    return 0;
  endfunction

  // flow control of both directions
  bit fe_xoff[256];
  bit sent_xoff[256];
  longint xoff_sent_cycle[256];
  bit dut_xoff[256];
  longint dut_xoff_cycle[256];
  int far_end_reaction = 64;
  int worst_xoff = -1;
  int worst_xoff_chan = -1;
  int xoff_events;
  localparam int XOFF_LIMIT = 20;

  // An XON channel that starts no packet is put back in XOFF after at most 320 cycles (XON_IDLE_CYCLES in 64-cycle
  // ticks). At our TX pins that can take 320 cycles, the partition's 4 cycles to the top, one calendar round of
  // 133 cycles and the framer's 5, counted from the far end's last SOP or EOP at our RX pins.
  localparam int XON_IDLE_LIMIT = 320 + 4 + 133 + 5 + 10;
  longint xon_cycle[256];
  longint last_activity[256];

  // the last TX control word that carried each channel's calendar bit
  longint slot_seen_cycle[256];

  // With all but a few channels of a partition held by the far end, the grant pointer comes back to an idle
  // channel within cycles of its withdrawal, often before its calendar slot has shown the XOFF, so the idle
  // limit above cannot be judged there.
  bit few_waiting[4];

  // While a channel waits, a partition's XON grants follow each other within GRANT_GAP_CYCLES, and the channel is
  // granted within XON_WAIT_CYCLES, where the far end completes packets within FAR_PACKET_CYCLES and the request
  // side takes them within REQUEST_CYCLES. Both bounds are taken at fc_req_xoff, which our calendar shows 9 to
  // 142 cycles later.
  localparam int GRANT_GAP_CYCLES = 8100;
  localparam int XON_WAIT_CYCLES = 518400;
  localparam int CALENDAR_SPREAD = 133;
  localparam int CALENDAR_DELAY = 142;
  localparam int FAR_PACKET_CYCLES = 512;
  localparam int REQUEST_CYCLES = 1024;
  longint last_grant[4];

  // A directed case can have the far end send whatever our calendar shows.
  bit far_end_ignores_xoff;

  function automatic bit channel_blocked(int chan);
    return !far_end_ignores_xoff && dut_xoff[chan] && cycle - dut_xoff_cycle[chan] >= far_end_reaction;
  endfunction

  // far end transmitter
  packet start_q[$];
  int open_offset[256];
  int open_list[$];
  int max_open = 1;
  bit interleave;
  int burst_limit = 256;
  int rate_valid = 32;
  int rate_acc;
  bit rx_enable = 1;

  // A run can space the far end's burst control words at least burst_gap word slots apart, with idle control
  // words between them, as a sender that keeps BurstShort does.
  int burst_gap;
  int slots_since_burst = 1 << 20;

  bit cur_burst;
  packet cur_pkt;
  int cur_words_left;
  int cur_burst_bytes;
  int cur_burst_sent;
  bit cur_sop;
  bit cur_eop;
  bit cur_bad_burst;
  bit cur_framing;
  logic [3:0] cur_eop_format;
  logic [23:0] rx_crc = 24'hffffff;
  int rx_slot = 15;
  bit force_control;
  bit force_slot0;
  longint force_cycle;
  int stray_words;
  longint rx_payload_bytes;
  longint chan_rx_bytes[256];
  longint rx_words_sent;
  longint may_drop_until = -1;
  string may_drop_why;

  // scheduled faults
  typedef enum int {
    FAULT_NONE, FAULT_DATA_BIT, FAULT_CW_CRC, FAULT_FLIP_CHAN, FAULT_FLIP_SOP, FAULT_FLIP_CAL, FAULT_FRAMING,
    FAULT_LONG_BURST, FAULT_SHORT_BURST, FAULT_EOP_ERROR, FAULT_STRAY, FAULT_DOUBLE_SOP, FAULT_EOP_UNDEFINED,
    FAULT_CW_CRC_LATE, FAULT_EMPTY_SOP, FAULT_EMPTY_EOP, FAULT_EMPTY_MIDDLE, FAULT_EOP_NO_BURST
  } fault_t;

  fault_t fault_q[$];
  int fault_cal_chan = -1;
  int bad_control_words;
  int framing_errors;
  int burst_errors;
  int eop_errors;
  int undefined_eop;
  int data_bit_faults;
  int oversize_packets;
  int long_bursts;
  int empty_bursts;
  int stray_eops;
  int rx_word_slot;
  int dropped_packets;
  int aborted_packets;
  fault_t pending_burst_fault = FAULT_NONE;

  function automatic bit fault_is(fault_t kind);
    return fault_q.size() > 0 && fault_q[0] == kind;
  endfunction

  function automatic void mark_drop(packet p, string reason);
    if (p == null || p.must_drop)
      return;
    p.must_drop = 1;
    p.drop_reason = reason;
  endfunction

  longint last_abort_cycle = -100000;

  // Drop every packet open at the far end, because a failed control word aborts them all.
  function automatic void abort_open(string reason);
    foreach (open_pkt[c])
      if (open_pkt[c] != null) begin
        packet p;
        p = open_pkt[c];
        if (!p.must_drop)
          aborted_packets++;
        last_abort_cycle = cycle;
        mark_drop(p, reason);
      end
  endfunction

  function automatic void abort_closing(packet p, string reason);
    if (p == null)
      return;
    if (!p.must_drop)
      aborted_packets++;
    last_abort_cycle = cycle;
    mark_drop(p, reason);
  endfunction

  function automatic void close_packet(int chan);
    last_activity[chan] = cycle;
    open_pkt[chan].closed = 1;
    open_pkt[chan].close_cycle = cycle;
    open_pkt[chan] = null;
    foreach (open_list[i])
      if (open_list[i] == chan) begin
        open_list.delete(i);
        break;
      end
    note_pending(chan);
  endfunction

  // While hold_eop is set, the far end starts no burst that would end a packet, so its open packets stay open,
  // and otherwise it starts such bursts at least eop_spacing cycles apart. hold_eop_chan does the same for one
  // channel.
  bit hold_eop;
  bit hold_eop_chan[256];
  int eop_spacing;
  longint last_eop_start = -100000;

  function automatic bit eop_held(int chan, int remaining);
    return (hold_eop || hold_eop_chan[chan] || cycle - last_eop_start < eop_spacing) && remaining <= burst_limit;
  endfunction

  // Pick a new packet from the start queue, keeping the queue's order within each channel.
  function automatic packet take_new_packet();
    bit seen[256];
    for (int i = 0; i < start_q.size(); i++) begin
      packet p;
      p = start_q[i];
      if (!seen[p.chan] && open_pkt[p.chan] == null && !channel_blocked(p.chan) && !eop_held(p.chan, p.len)) begin
        start_q.delete(i);
        return p;
      end
      seen[p.chan] = 1;
    end
    return null;
  endfunction

  // Choose the channel of the next burst: -1 for none.
  function automatic int pick_burst(output bit sop);
    packet p;
    sop = 0;
    if (!interleave && cur_pkt != null)
      if (open_pkt[cur_pkt.chan] == cur_pkt)
        return eop_held(cur_pkt.chan, cur_pkt.len - open_offset[cur_pkt.chan]) ? -1 : cur_pkt.chan;
    if (open_list.size() < max_open) begin
      p = take_new_packet();
      if (p != null) begin
        open_pkt[p.chan] = p;
        open_offset[p.chan] = 0;
        open_list.push_back(p.chan);
        sop = 1;
        return p.chan;
      end
    end
    for (int n = 0; n < open_list.size(); n++) begin
      int chan;
      chan = open_list.pop_front();
      open_list.push_back(chan);
      if (!eop_held(chan, open_pkt[chan].len - open_offset[chan]))
        return chan;
    end
    return -1;
  endfunction

  // Short packets that a channel starts after its XOFF left our TX pins can take more than the 8 chunks that
  // admission keeps for it, and the specification then allows drops for space. From such a window on, every
  // packet of the partition may be dropped for a while, and IN_SPACE_DROPS must stay 0 in a partition without one.
  localparam int RESERVED_CHUNKS = 8;
  localparam int SPACE_RISK_CYCLES = 512;
  int late_chunks[256];
  longint space_risk_until[4] = '{default: -1};
  bit space_risk_seen[4];

  // A run can forbid drops for space, so that every packet that the far end starts must arrive.
  bit space_drops_allowed = 1;
  bit space_overrun_noted[4];

  // packets that a channel started after its XOFF showed on our calendar, since that XOFF, and the most of any XOFF
  int late_starts[256];
  int late_starts_most;

  // A packet over 2,048 bytes is dropped at its 65th word, before that word takes a chunk.
  function automatic int chunks_of(int len);
    return ((len > 2048 ? 2048 : len) + 255) / 256;
  endfunction

  function automatic void space_risk(int part);
    if (!space_drops_allowed) begin
      if (!space_overrun_noted[part])
        note($sformatf("partition %0d: a channel took more than %0d chunks after its XOFF, no drop for space allowed",
                       part, RESERVED_CHUNKS));
      space_overrun_noted[part] = 1;
      return;
    end
    if (!space_risk_seen[part])
      note($sformatf("partition %0d: a channel took more than %0d chunks after its XOFF, drops for space allowed",
                     part, RESERVED_CHUNKS));
    space_risk_seen[part] = 1;
    space_risk_until[part] = cycle + SPACE_RISK_CYCLES;
    for (int c = 64 * part; c < 64 * part + 64; c++) begin
      foreach (exp_q[c][i])
        if (!exp_q[c][i].delivered && !exp_q[c][i].must_drop && !exp_q[c][i].may_drop) begin
          exp_q[c][i].may_drop = 1;
          exp_q[c][i].drop_reason = "in reassembly after short packets overran an XOFF reservation";
        end
    end
  endfunction

  // The XOFF grace period after a core reset ends for every channel at the same tick, and then nothing is
  // reserved, so a partition without traffic grants four channels one after another from where its grant
  // pointer stands (Wrangell-ILKN Specification, section Admission). They hold XON together until the first of
  // them has been idle for 257 cycles, which shows on our calendar later than the last of the four grants,
  // so our calendar must show four channels of the partition in XON before any of its channels turns back to
  // XOFF, within 700 cycles of the reset, in every partition on which the far end has started nothing.
  localparam int FIRST_GRANT_CYCLES = 700;
  longint first_grant_due = -1;
  bit first_grant_traffic[4];
  bit first_grant_seen[4];
  bit first_grant_revoked[4];

  function automatic void first_grants_begin(bit in_reset);
    first_grant_due = in_reset ? -1 : cycle + FIRST_GRANT_CYCLES;
    first_grant_traffic = '{default: 0};
    first_grant_seen = '{default: 0};
    first_grant_revoked = '{default: 0};
  endfunction

  // Take one calendar slot of our TX before it updates the far end's view of our XOFF.
  function automatic void first_grants(int slot, logic [15:0] xon);
    int judged;
    int p;
    int count;
    if (first_grant_due < 0)
      return;
    p = slot / 4;
    for (int i = 0; i < 16; i++)
      if (!dut_xoff[16 * slot + i] && !xon[15 - i])
        first_grant_revoked[p] = 1;
    count = 0;
    for (int c = 64 * p; c < 64 * p + 64; c++)
      if (c / 16 == slot ? xon[15 - c % 16] : !dut_xoff[c])
        count++;
    if (count >= 4 && !first_grant_revoked[p] && !first_grant_traffic[p])
      first_grant_seen[p] = 1;
    if (cycle < first_grant_due)
      return;
    judged = 0;
    for (int p = 0; p < 4; p++)
      if (!first_grant_traffic[p]) begin
        judged++;
        if (!first_grant_seen[p])
          fail($sformatf("partition %0d had no traffic, but four of its channels did not hold XON together within %0d cycles of the core reset",
                         p, FIRST_GRANT_CYCLES));
      end
    note($sformatf("first grants after the core reset judged in %0d of 4 partitions, those without traffic", judged));
    first_grant_due = -1;
  endfunction

  function automatic void packet_started(packet p);
    first_grant_traffic[p.chan / 64] = 1;
    last_activity[p.chan] = cycle;
    p.started = 1;
    p.sop_cycle = cycle;
    bind_handle(p);
    if (dut_xoff[p.chan]) begin
      late_starts[p.chan]++;
      if (late_starts[p.chan] > late_starts_most)
        late_starts_most = late_starts[p.chan];
      late_chunks[p.chan] += chunks_of(p.len);
      if (late_chunks[p.chan] > RESERVED_CHUNKS)
        space_risk(p.chan / 64);
    end
    if (cycle <= space_risk_until[p.chan / 64]) begin
      p.may_drop = 1;
      p.drop_reason = "started after short packets overran an XOFF reservation";
    end
    if (cycle <= may_drop_until) begin
      p.may_drop = 1;
      p.drop_reason = may_drop_why;
    end
    exp_q[p.chan].push_back(p);
  endfunction

  function automatic logic [15:0] calendar_bits(int slot);
    logic [15:0] bits;
    for (int i = 0; i < 16; i++)
      bits[15 - i] = !fe_xoff[16 * slot + i];
    return bits;
  endfunction

  // Whether the deframer has passed on a spine word of the burst that this control word closes earlier in the same
  // word group, which it does at the 5th, 9th, ... data word of a burst.
  function automatic bit emitted_in_group();
    int words;
    int last_emit;
    if (!cur_burst)
      return 0;
    words = (cur_burst_sent + 7) / 8;
    if (words < 5 || words % 4 == 0)
      return 0;
    last_emit = 4 * ((words - 1) / 4) + 1;
    return rx_word_slot >= words - last_emit + 1;
  endfunction

  // The far end can raise one channel's XOFF in the first control word of its slot from a given cycle on.
  int xoff_due_chan = -1;
  longint xoff_due_cycle;

  function automatic logic [65:0] make_control();
    logic [63:0] word;
    logic [15:0] calendar;
    logic [3:0] eop_format;
    logic [23:0] crc;
    bit reset_calendar;
    bit sop;
    bit bad;
    int chan;
    int slot;
    logic [1:0] header;
    fault_t kind;
    int flip;
    packet closing;

    // close the current burst
    eop_format = 4'b0000;
    if (cur_burst) begin
      if (cur_eop)
        eop_format = cur_eop_format;
      if (cur_eop && pending_burst_fault == FAULT_EOP_ERROR)
        eop_format = 4'b0001;
    end

    // an end of packet in a control word that closes no burst
    if (fault_is(FAULT_EOP_NO_BURST) && !cur_burst) begin
      void'(fault_q.pop_front());
      eop_format = 4'b1000;
      stray_eops++;
    end

    // close with an undefined EOP_Format, which the CRC24 covers
    if (fault_is(FAULT_EOP_UNDEFINED) && cur_burst) begin
      void'(fault_q.pop_front());
      eop_format = 4'b0011;
      undefined_eop++;
      cur_bad_burst = 1;
    end

    // retire the packet that this word ends, before choosing the next burst
    closing = null;
    if (cur_burst && cur_eop) begin
      closing = cur_pkt;
      close_packet(cur_pkt.chan);
    end

    // An empty burst that starts or ends a packet aborts every open packet, and the far end gives up its own.
    // The word is good, so a burst that it opens is kept. An empty burst inside a packet is legal.
    if (cur_burst && cur_burst_sent == 0 && (cur_sop || cur_eop)) begin
      empty_bursts++;
      mark_drop(cur_pkt, "opened or ended by an empty burst");
      if (!cur_eop)
        close_packet(cur_pkt.chan);
      abort_open("open at an empty burst that starts or ends a packet");
    end

    // A framing error aborted the packets open before this word; one that this word opens is kept or dropped.
    if (cur_framing) begin
      abort_open("framing error");
      abort_closing(closing, "open at a framing error");
    end

    // open the next burst
    chan = -1;
    sop = 0;
    if (fault_is(FAULT_DOUBLE_SOP) && open_list.size() > 0) begin
      packet p;
      void'(fault_q.pop_front());
      chan = open_list[0];
      mark_drop(open_pkt[chan], "open when a SOP arrived on its channel");
      close_packet(chan);
      p = make_packet(chan, 300);
      open_pkt[chan] = p;
      open_offset[chan] = 0;
      open_list.push_back(chan);
      sop = 1;
    end else if (rx_enable && stray_words == 0 && !fault_is(FAULT_STRAY) && !fault_is(FAULT_EOP_NO_BURST)
                 && slots_since_burst >= burst_gap) begin
      chan = pick_burst(sop);
    end
    if (chan >= 0)
      slots_since_burst = 0;

    // calendar slot of this word
    if (force_slot0) begin
      slot = 0;
      force_slot0 = 0;
    end else begin
      slot = (rx_slot + 1) % 16;
    end
    reset_calendar = slot == 0;
    if (xoff_due_chan >= 0 && slot == xoff_due_chan / 16 && cycle >= xoff_due_cycle) begin
      fe_xoff[xoff_due_chan] = 1;
      xoff_events++;
      xoff_due_chan = -1;
    end
    calendar = calendar_bits(slot);

    word = control_word(chan >= 0, sop, eop_format, reset_calendar, calendar, chan >= 0 ? chan[7:0] : 8'd0);
    crc = crc24_word(rx_crc, word);
    word[23:0] = ~crc;
    header = HDR_CTRL;

    // inject a control word fault
    bad = 0;
    kind = FAULT_NONE;
    if (fault_is(FAULT_CW_CRC) || (fault_is(FAULT_CW_CRC_LATE) && emitted_in_group())) begin
      kind = fault_q.pop_front();
      flip = rand_below(24, STREAM_RX);
      word[flip] ^= 1'b1;
    end else if (fault_is(FAULT_FLIP_CHAN) && chan >= 0 && sop) begin
      kind = fault_q.pop_front();
      flip = 32 + rand_below(8, STREAM_RX);
      word[flip] ^= 1'b1;
    end else if (fault_is(FAULT_FLIP_SOP) && chan >= 0 && !sop) begin
      kind = fault_q.pop_front();
      word[61] ^= 1'b1;
    end else if (fault_is(FAULT_FLIP_CAL) && slot == fault_cal_chan / 16) begin
      kind = fault_q.pop_front();
      word[55 - fault_cal_chan % 16] ^= 1'b1;
    end
    if (kind != FAULT_NONE) begin
      bad = 1;
      bad_control_words++;
    end
    if (cur_bad_burst)
      bad = 1;

    // account for what the far end has closed and opened
    if (closing != null) begin
      if (pending_burst_fault == FAULT_EOP_ERROR) begin
        if (!closing.must_drop && !core_in_reset)
          part_error_drops[closing.chan / 64]++;
        mark_drop(closing, "EOP with error");
        eop_errors++;
      end
      pending_burst_fault = FAULT_NONE;
    end
    if (bad) begin
      abort_open(kind != FAULT_NONE ? kind.name() : eop_format == 4'b0011 ? "undefined EOP_Format" : "CRC24 error in a burst");
      abort_closing(closing, "closed by a failed control word");
    end
    if (chan >= 0 && sop) begin
      packet_started(open_pkt[chan]);
      if (bad) begin
        mark_drop(open_pkt[chan], "opened by a failed control word");
      end else if (cur_framing && !open_pkt[chan].must_drop) begin
        open_pkt[chan].may_drop = 1;
        open_pkt[chan].drop_reason = "opened by the control word after a framing error";
      end
    end
    cur_framing = 0;

    // keep the far end's view of the flow-control state that the DUT trusts
    if (!bad && header == HDR_CTRL)
      for (int i = 0; i < 16; i++) begin
        int c;
        c = 16 * slot + i;
        if (fe_xoff[c] && !sent_xoff[c]) begin
          xoff_sent_cycle[c] = cycle;
          xoff_latency_of[c] = 0;
        end
        sent_xoff[c] = fe_xoff[c];
      end
    rx_slot = slot;
    rx_crc = 24'hffffff;
    cur_bad_burst = 0;

    // set up the burst that this word opens
    cur_burst = chan >= 0;
    if (cur_burst) begin
      packet p;
      int remaining;
      bit empty_end;
      empty_end = 0;
      p = open_pkt[chan];
      cur_pkt = p;
      remaining = p.len - open_offset[chan];
      cur_burst_bytes = remaining > burst_limit ? burst_limit : remaining;
      if (sop && fault_is(FAULT_LONG_BURST) && remaining > 256 + 64) begin
        void'(fault_q.pop_front());
        cur_burst_bytes = long_bursts == 0 ? 256 + 8 : 256 + 64;
        long_bursts++;
        if (!p.must_drop && !core_in_reset)
          part_error_drops[p.chan / 64]++;
        mark_drop(p, "burst over 256 bytes");
        burst_errors++;
      end else if (sop && fault_is(FAULT_SHORT_BURST) && remaining > 64) begin
        void'(fault_q.pop_front());
        cur_burst_bytes = 40;
        if (!p.must_drop && !core_in_reset)
          part_error_drops[p.chan / 64]++;
        mark_drop(p, "short burst without EOP");
        burst_errors++;
      end else if (sop && fault_is(FAULT_EOP_ERROR)) begin
        void'(fault_q.pop_front());
        pending_burst_fault = FAULT_EOP_ERROR;
      end else if ((sop && fault_is(FAULT_EMPTY_SOP)) || (!sop && fault_is(FAULT_EMPTY_MIDDLE) && remaining > 32)) begin
        void'(fault_q.pop_front());
        cur_burst_bytes = 0;
      end else if (!sop && fault_is(FAULT_EMPTY_EOP)) begin
        void'(fault_q.pop_front());
        cur_burst_bytes = 0;
        empty_end = 1;
      end
      cur_sop = sop;
      cur_eop = empty_end || cur_burst_bytes == remaining;
      if (cur_eop)
        last_eop_start = cycle;
      cur_words_left = (cur_burst_bytes + 7) / 8;
      cur_burst_sent = 0;
      cur_eop_format = {1'b1, cur_burst_bytes[2:0]};
    end else if (fault_is(FAULT_STRAY)) begin
      void'(fault_q.pop_front());
      stray_words = 2;
      foreach (open_pkt[c])
        if (open_pkt[c] != null)
          if (!open_pkt[c].must_drop) begin
            open_pkt[c].may_drop = 1;
            open_pkt[c].drop_reason = "open across data outside a burst";
          end
    end
    return {header, word};
  endfunction

  function automatic logic [65:0] make_data();
    logic [63:0] word;
    packet p;
    int offset;
    int valid;
    p = cur_pkt;
    offset = open_offset[p.chan];
    word = '0;
    valid = p.len - offset < 8 ? p.len - offset : 8;
    for (int i = 0; i < valid; i++)
      word[63 - 8 * i -: 8] = p.data[offset + i];
    rx_crc = crc24_word(rx_crc, word);
    open_offset[p.chan] = offset + valid;
    cur_words_left--;
    cur_burst_sent += valid;
    rx_payload_bytes += valid;
    chan_rx_bytes[p.chan] += valid;
    if (fault_is(FAULT_DATA_BIT)) begin
      int flip;
      void'(fault_q.pop_front());
      flip = rand_below(64, STREAM_RX);
      word[flip] ^= 1'b1;
      cur_bad_burst = 1;
      data_bit_faults++;
    end
    if (fault_is(FAULT_FRAMING)) begin
      void'(fault_q.pop_front());
      framing_errors++;
      cur_framing = 1;
      return {2'b11, word};
    end
    return {HDR_DATA, word};
  endfunction

  // A forced word can wait for one word slot of its group.
  int force_word_slot = -1;

  function automatic bit force_slot_reached();
    return force_word_slot < 0 || rx_word_slot == force_word_slot;
  endfunction

  // Cut the burst short at a 32-byte boundary when a control word is forced, which is a legal burst.
  function automatic bit can_cut_burst();
    return cur_burst && cur_burst_sent > 0 && cur_burst_sent % 32 == 0
           && open_offset[cur_pkt.chan] < cur_pkt.len;
  endfunction

  function automatic logic [65:0] next_word();
    logic [65:0] word;
    slots_since_burst++;
    if (stray_words > 0) begin
      stray_words--;
      word = {HDR_DATA, {rand32(STREAM_RX), rand32(STREAM_RX)}};
      rx_crc = crc24_word(rx_crc, word[63:0]);
      return word;
    end
    if (force_control && cycle >= force_cycle && force_slot_reached() && can_cut_burst()) begin
      cur_eop = 0;
      cur_words_left = 0;
    end
    if (cur_burst && cur_words_left > 0)
      return make_data();
    if (force_control && cycle >= force_cycle && force_slot_reached()) begin
      force_control = 0;
      force_slot0 = 1;
    end
    return make_control();
  endfunction

  // Reference of the RX path for IN_ABORT_DROPS and IN_MALFORMED. It reads the RX word stream as the deframer
  // does, cuts each passed burst into spine words, and applies the partitions' word rules to them, so it knows
  // which packets every partition has open when an abort reaches it.
  class rx_reference;
    longint take_from;
    bit taking;
    logic [23:0] crc;
    bit discard;
    bit in_burst;
    int burst_chan;
    bit burst_sop;
    bit burst_first;
    int fill;
    int words;
    bit chan_open[256];
    bit chan_discard[256];
    int chan_words[256];
    int aborts[4];
    int malformed[4];

    // Start again as the core leaves reset, taking groups from the given cycle on.
    function void restart(longint from);
      take_from = from;
      taking = 0;
      discard = 1;
      in_burst = 0;
      fill = 0;
      words = 0;
      for (int c = 0; c < 256; c++) begin
        chan_open[c] = 0;
        chan_discard[c] = 0;
        chan_words[c] = 0;
      end
      aborts = '{default: 0};
      malformed = '{default: 0};
    endfunction

    // Apply the partition's rules to one spine word.
    function void spine_word(bit eop, bit burst_end, bit error, bit partial);
      int c;
      int p;
      bit failed;
      c = burst_chan;
      p = c / 64;
      failed = burst_end && error;
      if (burst_first && burst_sop) begin
        if (chan_open[c])
          malformed[p]++;
        chan_open[c] = 0;
        if (!failed && partial)
          malformed[p]++;
        if (failed || partial) begin
          chan_discard[c] = !eop;
        end else begin
          chan_open[c] = !eop;
          chan_discard[c] = 0;
          chan_words[c] = 1;
        end
      end else if (chan_open[c]) begin
        if (!failed && partial)
          malformed[p]++;
        if (failed || partial || chan_words[c] == 64) begin
          chan_open[c] = 0;
          chan_discard[c] = !eop;
        end else begin
          chan_words[c]++;
          chan_open[c] = !eop;
        end
      end else begin
        if (!chan_discard[c])
          malformed[p]++;
        chan_discard[c] = !eop;
      end
      burst_first = 0;
    endfunction

    // A failed word aborts every open packet, unless the deframer is already discarding.
    function void failure();
      if (!discard)
        for (int c = 0; c < 256; c++)
          if (chan_open[c]) begin
            aborts[c / 64]++;
            chan_open[c] = 0;
            chan_discard[c] = 1;
          end
      discard = 1;
      in_burst = 0;
      fill = 0;
    endfunction

    function void word(logic [1:0] header, logic [63:0] value);
      logic [63:0] zeroed;
      logic [3:0] eop_format;
      bit has_eop;
      bit good;

      // data words and framing errors enter the CRC24 as data
      if (!(header == HDR_CTRL && value[63])) begin
        crc = crc24_word(crc, value);
        if (header != HDR_DATA) begin
          failure();
        end else if (in_burst) begin
          if (fill == 4) begin
            spine_word(0, 0, 0, 0);
            fill = 0;
          end
          fill++;
          if (words <= 32)
            words++;
        end
        return;
      end

      // check the control word
      zeroed = value;
      zeroed[23:0] = '0;
      good = ~crc24_word(crc, zeroed) == value[23:0];
      crc = 24'hffffff;
      eop_format = value[60:57];
      has_eop = eop_format != 4'b0000;
      if (!good || (!eop_format[3] && eop_format[2:1] != 2'b00) || (!value[62] && value[61])) begin
        failure();
        return;
      end

      // close the burst; its last spine word carries the result
      if (in_burst) begin
        in_burst = 0;
        if (fill > 0)
          spine_word(has_eop, 1, eop_format == 4'b0001 || words > 32 || (!has_eop && words % 4 != 0),
                     !has_eop && fill != 4);
        else if (burst_sop || has_eop)
          failure();
      end

      // open the next burst, which ends the discard only with SOP
      if (value[62] && (!discard || value[61])) begin
        discard = 0;
        in_burst = 1;
        burst_chan = value[39:32];
        burst_sop = value[61];
        burst_first = 1;
        fill = 0;
        words = 0;
      end
    endfunction

    function void group(longint group_cycle, logic [7:0] header, logic [255:0] data);
      if (!taking && group_cycle >= take_from) begin
        taking = 1;
        crc = 24'hffffff;
      end
      if (taking)
        for (int slot = 0; slot < 4; slot++)
          word(header[7 - 2 * slot -: 2], data[255 - 64 * slot -: 64]);
    endfunction
  endclass

  // The deframer takes its first group at the second or third edge after core_rst_n rises (Wrangell-ILKN Interface,
  // section RX rules). One copy of the reference starts in each of the nine cycles after the rise, and the counters
  // must match one copy.
  localparam int RX_START_CYCLES = 9;
  rx_reference rx_refs[RX_START_CYCLES];

  function automatic void rx_reference_restart(bit in_reset);
    for (int k = 0; k < RX_START_CYCLES; k++) begin
      if (rx_refs[k] == null)
        rx_refs[k] = new;
      rx_refs[k].restart(in_reset ? longint'(1) << 60 : cycle + 1 + k);
    end
  endfunction

  // Compare each partition's IN_ABORT_DROPS and IN_MALFORMED with the copies. A drop for space closes a packet
  // that the reference still holds open, so each count may then fall short by up to that partition's drops for
  // space. After an overrun the deframer has dropped words that the reference took, so aborts are not judged.
  function automatic bit rx_reference_matches(int k, int aborts[4], int malformed[4], int space[4], bit overruns);
    for (int p = 0; p < 4; p++) begin
      if (malformed[p] > rx_refs[k].malformed[p] || malformed[p] < rx_refs[k].malformed[p] - space[p])
        return 0;
      if (!overruns && (aborts[p] > rx_refs[k].aborts[p] || aborts[p] < rx_refs[k].aborts[p] - space[p]))
        return 0;
    end
    return 1;
  endfunction

  function automatic void judge_rx_reference(int aborts[4], int malformed[4], int space[4], bit overruns);
    int matching;
    bit exact;
    string unjudged;
    string matched;
    matching = -1;
    exact = 1;
    unjudged = overruns ? " (aborts not judged)" : "";
    for (int k = RX_START_CYCLES - 1; k >= 0; k--) begin
      if (rx_reference_matches(k, aborts, malformed, space, overruns))
        matching = k;
      if (rx_refs[k].aborts != rx_refs[0].aborts || rx_refs[k].malformed != rx_refs[0].malformed)
        exact = 0;
    end
    for (int p = 0; p < 4; p++)
      note($sformatf("partition %0d: IN_ABORT_DROPS %0d and IN_MALFORMED %0d, the reference gives %0d and %0d%s", p,
                     aborts[p], malformed[p], rx_refs[matching < 0 ? 0 : matching].aborts[p],
                     rx_refs[matching < 0 ? 0 : matching].malformed[p], unjudged));
    if (!exact)
      for (int k = 0; k < RX_START_CYCLES; k++) begin
        matched = k == matching ? ", matched" : "";
        note($sformatf("reference started %0d cycles after core_rst_n rose: IN_ABORT_DROPS %0d/%0d/%0d/%0d, IN_MALFORMED %0d/%0d/%0d/%0d%s",
                       k + 1, rx_refs[k].aborts[0], rx_refs[k].aborts[1], rx_refs[k].aborts[2], rx_refs[k].aborts[3],
                       rx_refs[k].malformed[0], rx_refs[k].malformed[1], rx_refs[k].malformed[2],
                       rx_refs[k].malformed[3], matched));
      end
    if (matching < 0)
      fail(exact ? "IN_ABORT_DROPS or IN_MALFORMED differs from the reference"
                 : "IN_ABORT_DROPS or IN_MALFORMED differs from the reference for every cycle in which the deframer may have left the core reset");
  endfunction

  // Give the PHY model its next RX word group.
  function automatic void rx_group(output logic valid, output logic [7:0] header, output logic [255:0] data);
    logic [65:0] word;
    valid = 0;
    header = '0;
    data = '0;
    rate_acc += rate_valid;
    if (rate_acc < 32)
      return;
    rate_acc -= 32;
    valid = 1;
    for (int slot = 0; slot < 4; slot++) begin
      rx_word_slot = slot;
      word = next_word();
      header[7 - 2 * slot -: 2] = word[65:64];
      data[255 - 64 * slot -: 64] = word[63:0];
    end
    rx_words_sent += 4;
    foreach (rx_refs[k])
      if (rx_refs[k] != null)
        rx_refs[k].group(cycle, header, data);
  endfunction

  // Send an XOFF or XON for a channel of slot 0 in the next word group, cutting a burst if need be.
  function automatic void send_calendar_now();
    force_control = 1;
    force_cycle = cycle;
  endfunction

  // far end receiver
  byte unsigned tx_bytes[256][$];
  bit tx_open[256];
  bit tx_in_burst;
  int tx_chan;
  int tx_burst_bytes;
  logic [23:0] tx_crc = 24'hffffff;
  int tx_slot = 15;
  bit tx_calendar_seen;
  bit tx_calendar_resync = 1;
  longint tx_lenient_until = longint'(1) << 60;
  bit tx_reset_check;
  longint tx_payload_bytes;
  longint tx_busy_cycles;
  longint tx_busy_bytes;
  longint tx_window_start = -1;
  longint tx_window_end = -1;
  longint pending_tx_bytes;
  int tx_bursts;
  int tx_packets;
  longint last_delivery;
  longint chan_delivery[256];
  longint chan_tx_bytes[256];
  int tx_bursts_of[256];
  int busy_backlog = 4096;

  // where and when the last TX burst of each channel opened, and the packet's bytes before it
  int tx_word_slot;
  longint tx_burst_cycle[256];
  int tx_burst_slot[256];
  int tx_burst_offset[256];

  // BurstShort of 32 bytes: four slots, data or idle control words, between burst control words
  localparam int BURST_SHORT_SLOTS = 4;
  int tx_slots_since_burst = BURST_SHORT_SLOTS;
  int burst_short_checks;

  byte unsigned got[$];

  function automatic bit packet_matches(packet p, int handle);
    if (got.size() != p.len + expansion(handle, p.len))
      return 0;
    for (int i = 0; i < got.size(); i++)
      if (got[i] != expected_byte(p, handle, i))
        return 0;
    return 1;
  endfunction

  function automatic bit matches_any_handle(packet p);
    foreach (p.handles[i])
      if (packet_matches(p, p.handles[i]))
        return 1;
    return 0;
  endfunction

  // Name the far-end packet that a wrong delivery came from.
  function automatic string identify();
    foreach (exp_q[c, i])
      if (matches_any_handle(exp_q[c][i]))
        return $sformatf("packet %0d of channel %0d", exp_q[c][i].id, c);
    return "no packet of the far end";
  endfunction

  function automatic void deliver(int chan);
    packet p;
    int found;
    note_pending(chan);
    found = -1;
    got = tx_bytes[chan];
    for (int i = 0; i < exp_q[chan].size(); i++)
      if (matches_any_handle(exp_q[chan][i])) begin
        found = i;
        break;
      end
    if (found < 0) begin
      fail($sformatf("TX channel %0d: a packet of %0d bytes matches no packet due there; it is %s", chan,
                     got.size(), identify()));
      return;
    end
    for (int i = 0; i < found; i++) begin
      p = exp_q[chan].pop_front();
      if (!p.must_drop && !p.may_drop)
        fail($sformatf("TX channel %0d: packet %0d (%0d bytes) is missing before packet %0d", chan, p.id, p.len,
                       exp_q[chan][found - 1 - i].id));
      else
        dropped_packets++;
    end
    p = exp_q[chan].pop_front();
    if (p.must_drop)
      fail($sformatf("TX channel %0d: packet %0d was delivered but must be dropped (%s)", chan, p.id, p.drop_reason));
    p.delivered = 1;
    part_delivered[chan / 64]++;
    tx_packets++;
    last_delivery = cycle;
    chan_delivery[chan] = cycle;
  endfunction

  // Clear the far end's receiver, because a core reset cuts the DUT's TX short.
  function automatic void tx_flush();
    foreach (tx_open[c]) begin
      tx_open[c] = 0;
      tx_bytes[c].delete();
    end
    tx_in_burst = 0;
    tx_crc = 24'hffffff;
    tx_calendar_resync = 1;
    tx_slots_since_burst = BURST_SHORT_SLOTS;
  endfunction

  // Measure an XOFF up to every later TX word of its channel, the control word that closes its burst included.
  // A TX group seen in a cycle was at the pins in the cycle before, and an RX group is at the pins in the cycle
  // that makes it.
  int xoff_latency_of[256];

  function automatic void xoff_word(int c);
    int latency;
    if (!sent_xoff[c] || cycle - 1 <= xoff_sent_cycle[c])
      return;
    latency = int'(cycle - 1 - xoff_sent_cycle[c]);
    xoff_latency_of[c] = latency;
    if (latency > worst_xoff) begin
      worst_xoff = latency;
      worst_xoff_chan = c;
    end
    if (latency > XOFF_LIMIT)
      fail($sformatf("TX word of channel %0d %0d cycles after its XOFF at the RX pins", c, latency));
  endfunction

  function automatic void tx_data_word(logic [63:0] word);
    int c;
    tx_slots_since_burst++;
    if (!tx_in_burst) begin
      fail("TX data word outside a burst");
      return;
    end
    c = tx_chan;
    for (int i = 0; i < 8; i++)
      tx_bytes[c].push_back(word[63 - 8 * i -: 8]);
    tx_burst_bytes += 8;
    if (tx_burst_bytes > 256)
      fail($sformatf("TX burst of channel %0d is longer than 256 bytes", c));
    xoff_word(c);
  endfunction

  function automatic void tx_control_word(logic [63:0] word);
    logic [23:0] crc;
    logic [63:0] zeroed;
    int c;
    zeroed = word;
    zeroed[23:0] = '0;
    crc = ~crc24_word(tx_crc, zeroed);
    tx_crc = 24'hffffff;
    if (crc != word[23:0] && cycle > tx_lenient_until)
      fail($sformatf("TX control word %h has CRC24 %h, expected %h", word, word[23:0], crc));

    // close the burst
    if (tx_in_burst) begin
      c = tx_chan;
      xoff_word(c);
      if (word[60]) begin
        int last_valid;
        last_valid = word[59:57] == 3'b000 ? 8 : int'(word[59:57]);
        for (int i = last_valid; i < 8; i++)
          void'(tx_bytes[c].pop_back());
        tx_bursts++;
        tx_bursts_since_reset++;
        part_bursts[c / 64]++;
        deliver(c);
        tx_bytes[c].delete();
        tx_open[c] = 0;
      end else if (word[60:57] != 4'b0000) begin
        fail($sformatf("TX burst of channel %0d closed with EOP_Format %b", c, word[60:57]));
      end else begin
        tx_bursts++;
        tx_bursts_since_reset++;
        part_bursts[c / 64]++;
        if (tx_burst_bytes != 256 && cycle > tx_lenient_until)
          fail($sformatf("TX burst of channel %0d without EOP carries %0d bytes, not 256", c, tx_burst_bytes));
      end
    end else if (word[60:57] != 4'b0000 && cycle > tx_lenient_until) begin
      fail("TX control word closes a burst that was never opened");
    end

    // our calendar, as the far end reads it
    if (word[56])
      tx_calendar_resync = 0;
    if (tx_calendar_seen && !tx_calendar_resync && cycle > tx_lenient_until && word[56] != ((tx_slot + 1) % 16 == 0))
      fail($sformatf("TX calendar: Reset Calendar is %b after slot %0d", word[56], tx_slot));
    tx_slot = word[56] ? 0 : (tx_slot + 1) % 16;
    if (word[56])
      tx_calendar_seen = 1;
    if (tx_calendar_seen && !tx_calendar_resync)
      first_grants(tx_slot, word[55:40]);
    if (tx_calendar_seen)
      for (int i = 0; i < 16; i++) begin
        int ch;
        bit xoff;
        ch = 16 * tx_slot + i;
        xoff = !word[55 - i];
        if (xoff && !dut_xoff[ch]) begin
          dut_xoff_cycle[ch] = cycle;
          late_starts[ch] = 0;
          late_chunks[ch] = open_pkt[ch] != null ? chunks_of(open_pkt[ch].len) : 0;
          check_open_xoff(ch);
        end
        if (!xoff && dut_xoff[ch]) begin
          xon_cycle[ch] = cycle;
          last_grant[ch / 64] = cycle;
        end
        if (!xoff)
          xon_seen_cycle[ch] = cycle;
        slot_seen_cycle[ch] = cycle;
        dut_xoff[ch] = xoff;
        if (!xoff && open_pkt[ch] == null && cycle > tx_lenient_until && !few_waiting[ch / 64]
            && cycle - (xon_cycle[ch] > last_activity[ch] ? xon_cycle[ch] : last_activity[ch]) > XON_IDLE_LIMIT) begin
          fail($sformatf("channel %0d has held XON for %0d cycles without a packet", ch,
                         cycle - (xon_cycle[ch] > last_activity[ch] ? xon_cycle[ch] : last_activity[ch])));
          xon_cycle[ch] = cycle;
        end
      end
    if (tx_reset_check && word !== 64'h8000_0000_00d6_3dba)
      fail($sformatf("TX control word %h during core reset is not the reset idle word", word));

    // check BurstShort before the next burst opens
    if (word[62] && cycle > tx_lenient_until) begin
      burst_short_checks++;
      if (tx_slots_since_burst < BURST_SHORT_SLOTS)
        fail($sformatf("TX burst control word of channel %0d only %0d slots after the last, below BurstShort",
                       word[39:32], tx_slots_since_burst));
    end
    tx_slots_since_burst = word[62] ? 0 : tx_slots_since_burst + 1;

    // open the next burst
    tx_in_burst = word[62];
    tx_burst_bytes = 0;
    if (tx_in_burst) begin
      c = word[39:32];
      tx_chan = c;
      tx_bursts_of[c]++;
      if (word[61]) begin
        if (tx_open[c])
          fail($sformatf("TX SOP on channel %0d, which has an open packet", c));
        tx_open[c] = 1;
        tx_bytes[c].delete();
      end else if (!tx_open[c]) begin
        fail($sformatf("TX burst of channel %0d continues no open packet", c));
        tx_open[c] = 1;
      end
      tx_burst_cycle[c] = cycle - 1;
      tx_burst_slot[c] = tx_word_slot;
      tx_burst_offset[c] = tx_bytes[c].size();
    end
  endfunction

  // Take one TX word group from the PHY model.
  function automatic void tx_group(logic valid, logic [7:0] header, logic [255:0] data);
    int bytes;
    bytes = 0;
    if (core_in_reset && !tx_reset_check)
      return;
    if (tx_reset_check)
      tx_flush();
    if (tx_reset_check && valid !== 1'b1)
      fail("tx_valid is not high during core reset");
    if (valid === 1'b1) begin
      for (int slot = 0; slot < 4; slot++) begin
        logic [1:0] h;
        logic [63:0] word;
        h = header[7 - 2 * slot -: 2];
        word = data[255 - 64 * slot -: 64];
        tx_word_slot = slot;
        if (tx_reset_check && h != HDR_CTRL)
          fail("TX data word during core reset");
        if (h == HDR_DATA) begin
          tx_crc = crc24_word(tx_crc, word);
          tx_data_word(word);
          bytes += 8;
          chan_tx_bytes[tx_chan] += 8;
        end else if (h == HDR_CTRL) begin
          tx_control_word(word);
        end else if (cycle > tx_lenient_until) begin
          fail($sformatf("TX word with sync header %b", h));
        end
      end
    end else if (core_reset_taken) begin
      fail($sformatf("tx_valid is %b, not 1", valid));
    end
    tx_payload_bytes += bytes;
    pending_tx_bytes -= bytes;
    if (cycle >= tx_window_start && cycle < tx_window_end && pending_tx_bytes > busy_backlog) begin
      tx_busy_cycles++;
      tx_busy_bytes += bytes;
    end
  endfunction

  // Advance the bench by one core cycle: called by the PHY model at each rising edge of its clock.
  function automatic void phy_cycle(input logic tx_valid, input logic [7:0] tx_header, input logic [255:0] tx_data,
                                    output logic rx_valid, output logic [7:0] rx_header, output logic [255:0] rx_data);
    cycle++;
    tx_group(tx_valid, tx_header, tx_data);
    rx_group(rx_valid, rx_header, rx_data);
  endfunction

  // cipher requests and returns
  int cipher_ready_percent = 90;
  int cipher_stall_max = 8;
  int cipher_gap_percent = 20;
  int cipher_bubble_percent = 10;
  int cipher_latency_min = 8;
  int cipher_latency_spread = 120;
  localparam int PENDING_CAP = 4;
  longint cipher_hold_until = -1;
  longint cipher_hold_part[4] = '{default: -1};

  // A paced link takes the last pace_tail words of a packet only while another completed packet of its partition
  // waits, so that the request side always keeps part of a packet handed on. The request side reads a few words
  // ahead of the link, so the tail must be longer than that. A packet no longer than its tail and the two words
  // that ready may already permit starts only with another packet waiting behind it. A packet that has waited
  // PACE_LIMIT_CYCLES since its EOP is taken anyway, to keep within REQUEST_CYCLES.
  bit cipher_pace[4];
  int pace_tail = 16;
  localparam int PACE_SEEN_CYCLES = 20;
  localparam int PACE_LIMIT_CYCLES = 800;

  function automatic bit pace_next(int part, int current, int need);
    int waiting;
    longint oldest;
    waiting = 0;
    oldest = cycle;
    for (int c = 64 * part; c < 64 * part + 64; c++)
      foreach (exp_q[c][i])
        if (exp_q[c][i].closed && !exp_q[c][i].requested && !exp_q[c][i].must_drop
            && cycle - exp_q[c][i].close_cycle >= PACE_SEEN_CYCLES) begin
          if (exp_q[c][i].close_cycle < oldest)
            oldest = exp_q[c][i].close_cycle;
          if (exp_q[c][i].id != current)
            waiting++;
        end
    return waiting >= need || cycle - oldest >= PACE_LIMIT_CYCLES;
  endfunction

  function automatic int pace_start_need(int part);
    packet oldest;
    oldest = null;
    for (int c = 64 * part; c < 64 * part + 64; c++)
      foreach (exp_q[c][i])
        if (exp_q[c][i].closed && !exp_q[c][i].requested && !exp_q[c][i].must_drop)
          if (oldest == null || exp_q[c][i].close_cycle < oldest.close_cycle)
            oldest = exp_q[c][i];
    return oldest != null && (oldest.len + 31) / 32 <= pace_tail + 2 ? 2 : 1;
  endfunction

  // Record the last cycle in which a channel may have been at its pending cap. The bench counts the packets that
  // the far end has closed and not yet received back, which the partition counts later and releases earlier, and
  // a packet that may be dropped leaves at an unknown time, so it counts as a full cap.
  longint near_cap_cycle[256];

  function automatic void note_pending(int chan);
    int count;
    count = 0;
    foreach (exp_q[chan][i])
      if (exp_q[chan][i].closed && !exp_q[chan][i].delivered)
        count += exp_q[chan][i].must_drop || exp_q[chan][i].may_drop ? PENDING_CAP : 1;
    if (count >= PENDING_CAP)
      near_cap_cycle[chan] = cycle;
  endfunction

  // A channel with an open packet is put in XOFF only at its pending cap. The decision fell between the last
  // calendar slot that showed the channel XON on our TX pins, less the framer's 5 cycles and the partition's 4 to
  // the top, and this slot. Judge only a packet that was open in the partition through all of that time and had
  // not yet held XON for XON_IDLE_CYCLES since its start, counted from its SOP at our RX pins with up to 12 cycles
  // to the partition.
  localparam int DECISION_MARGIN = 30;
  localparam int OPEN_XOFF_TO = 270;
  longint xon_seen_cycle[256];
  int open_xoff_checks;

  function automatic void check_open_xoff(int chan);
    packet p;
    longint decided_after;
    p = open_pkt[chan];
    if (p == null || core_in_reset || cycle <= tx_lenient_until)
      return;
    if (p.must_drop || p.may_drop || cycle <= space_risk_until[chan / 64])
      return;
    note_pending(chan);
    decided_after = xon_seen_cycle[chan] - DECISION_MARGIN;
    if (decided_after < p.sop_cycle + 12 || cycle - p.sop_cycle > OPEN_XOFF_TO)
      return;
    open_xoff_checks++;
    if (near_cap_cycle[chan] >= decided_after || last_abort_cycle >= p.sop_cycle - DECISION_MARGIN)
      return;
    fail($sformatf("channel %0d was put in XOFF with packet %0d open for %0d cycles and below its pending cap", chan,
                   p.id, cycle - p.sop_cycle));
  endfunction
  int cipher_error_every;
  int cipher_long_every;
  int cipher_change_every;
  int cipher_stray_every;
  localparam int STRAY_TAG = 63;
  int cipher_requests;
  int cipher_errors;
  int cipher_returns;
  longint returned_bytes;

  // A packet shorter than 8 bytes has no room for its id, so take the oldest packet of the partition with the
  // same bytes that has started and not yet been requested.
  function automatic int short_packet_id(int part, byte_array_t data);
    int found;
    found = -1;
    for (int c = 64 * part; c < 64 * part + 64; c++)
      foreach (exp_q[c][i]) begin
        packet p;
        bit same;
        p = exp_q[c][i];
        if (!p.started || p.requested || p.len != data.size())
          continue;
        same = 1;
        for (int k = 0; k < p.len; k++)
          same &= p.data[k] == data[k];
        if (same) begin
          if (found < 0 || p.id < found)
            found = p.id;
          break;
        end
      end
    return found;
  endfunction

  // Check a request against the far end's packet and return the cipher's output for it.
  function automatic void cipher_request(input int part, input int tag, input int handle,
                                         input byte_array_t data, output bit error, output bit spoiled,
                                         output bit change, output byte_array_t result);
    int id;
    packet p;
    error = 0;
    spoiled = 0;
    change = 0;
    cipher_requests++;
    result = cipher_output(data, handle);
    id = header_id(data);
    if (id < 0 && data.size() < 8)
      id = short_packet_id(part, data);
    if (id < 0 || !packets.exists(id)) begin
      fail($sformatf("cipher %0d: request with tag %0d of %0d bytes carries no far-end packet", part, tag, data.size()));
      return;
    end
    p = packets[id];
    if (p.chan / 64 != part)
      fail($sformatf("cipher %0d: packet %0d of channel %0d reached the wrong partition", part, id, p.chan));
    if (data.size() != p.len)
      fail($sformatf("cipher %0d: packet %0d has %0d bytes, the far end sent %0d", part, id, data.size(), p.len));
    else
      for (int i = 0; i < p.len; i++)
        if (data[i] != p.data[i]) begin
          fail($sformatf("cipher %0d: packet %0d differs at byte %0d", part, id, i));
          break;
        end
    if (!handle_allowed(p, handle))
      fail($sformatf("cipher %0d: packet %0d of channel %0d uses handle %h, expected one of %p", part, id, p.chan,
                     handle, p.handles));
    if (p.must_drop)
      fail($sformatf("cipher %0d: packet %0d was requested but must be dropped (%s)", part, id, p.drop_reason));
    if (p.requested && !p.may_drop)
      fail($sformatf("cipher %0d: packet %0d requested twice", part, id));
    p.requested = 1;

    // A channel has at most PENDING_CAP packets from request to the ack of the last burst, which the bench sees a
    // few cycles later at our TX pins. A packet that may be dropped leaves at an unknown time, so skip the check then.
    begin
      int in_flight;
      bit unsure;
      in_flight = 0;
      unsure = 0;
      foreach (exp_q[p.chan][i])
        if (exp_q[p.chan][i].requested) begin
          in_flight++;
          if (exp_q[p.chan][i].must_drop || exp_q[p.chan][i].may_drop)
            unsure = 1;
        end
      if (in_flight > PENDING_CAP && !unsure && !core_in_reset)
        fail($sformatf("cipher %0d: channel %0d has %0d packets between request and TX, above its pending cap of %0d",
                       part, p.chan, in_flight, PENDING_CAP));
    end

    // leave out what the core's counters lose to a core reset that has begun
    if (!core_in_reset)
      part_requests[part]++;
    if (cipher_error_every > 0 && cipher_requests % cipher_error_every == 0 && !p.may_drop) begin
      error = 1;
      cipher_errors++;
      part_cipher_errors[part]++;
      mark_drop(p, "cipher error");
    end

    // Return more than the request plus 64 bytes, or change the tag after the first word, and the packet is dropped.
    if (!error && !p.may_drop && cipher_long_every > 0 && cipher_requests % cipher_long_every == 0) begin
      int extra;
      extra = p.len + 64 + 1 + rand_below(40, STREAM_LINK + part) - result.size();
      result = new[result.size() + extra](result);
      spoiled = 1;
      if (!core_in_reset)
        part_length_errors[part]++;
      mark_drop(p, "return longer than its request plus 64 bytes");
    end else if (!error && !p.may_drop && cipher_change_every > 0 && cipher_requests % cipher_change_every == 0
                 && result.size() > 32) begin
      spoiled = 1;
      change = 1;
      if (!core_in_reset)
        part_tag_changes[part]++;
      mark_drop(p, "return whose tag changed");
    end
  endfunction

  function automatic void cipher_returned(int part, int bytes, bit error);
    cipher_returns++;
    if (!core_in_reset)
      part_returns[part]++;
    if (!error)
      pending_tx_bytes += bytes;
    returned_bytes += bytes;
  endfunction

  // core reset, as the far end and the scoreboard see it
  function automatic void core_reset_begin();
    core_in_reset = 1;
    tx_lenient_until = cycle + 10;
    foreach (exp_q[c, i])
      if (!exp_q[c][i].delivered && !exp_q[c][i].must_drop) begin
        exp_q[c][i].may_drop = 1;
        exp_q[c][i].drop_reason = "in flight at a core reset";
      end
    foreach (open_pkt[c])
      if (open_pkt[c] != null)
        open_pkt[c].may_drop = 1;
    for (int c = 0; c < 256; c++)
      handle_of[c] = 0;
    pending_tx_bytes = 0;
    may_drop_until = longint'(1) << 60;
    may_drop_why = "started around a core reset";
    tx_bursts_since_reset = 0;
    for (int p = 0; p < 4; p++) begin
      part_requests[p] = 0;
      part_returns[p] = 0;
      part_cipher_errors[p] = 0;
      part_tag_errors[p] = 0;
      part_length_errors[p] = 0;
      part_tag_changes[p] = 0;
      part_delivered[p] = 0;
      part_long[p] = 0;
      part_bursts[p] = 0;
      part_error_drops[p] = 0;
    end
    rx_reference_restart(1);
    first_grants_begin(1);
  endfunction

  function automatic void core_reset_end();
    core_in_reset = 0;
    may_drop_until = cycle + 16;
    tx_lenient_until = cycle + 10;
    rx_reference_restart(0);
    first_grants_begin(0);
  endfunction

  // Check the scoreboard at the end: every packet that had to arrive has arrived.
  function automatic int undelivered();
    int count;
    count = 0;
    foreach (exp_q[c, i])
      if (!exp_q[c][i].must_drop && !exp_q[c][i].may_drop)
        count++;
    return count + start_q.size();
  endfunction

  function automatic void final_checks();
    int missing;
    missing = 0;
    foreach (exp_q[c, i]) begin
      packet p;
      p = exp_q[c][i];
      if (!p.must_drop && !p.may_drop) begin
        missing++;
        if (missing <= 8)
          fail($sformatf("packet %0d of channel %0d (%0d bytes) was never delivered", p.id, c, p.len));
      end
    end
    if (missing > 0)
      fail($sformatf("%0d packets were never delivered", missing));
    if (start_q.size() > 0)
      fail($sformatf("the far end could not start %0d packets", start_q.size()));
    foreach (open_pkt[c])
      if (open_pkt[c] != null)
        fail($sformatf("the far end still has an open packet on channel %0d", c));
  endfunction

  function automatic int must_drop_count();
    int count;
    count = 0;
    foreach (packets[id])
      if (packets[id].must_drop && packets[id].started)
        count++;
    return count;
  endfunction

  // AXI4-Lite master
  logic aclk;
  logic axi_awvalid;
  logic axi_awready;
  logic [15:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [15:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  bit axi_abandon;
  int axi_timeout = 4000;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;
  localparam logic [1:0] RESP_NONE = 2'bxx;

  function automatic void axi_idle();
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_rready = 0;
    axi_awaddr = '0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_araddr = '0;
  endfunction

  // Drive just after a rising edge and sample at the falling edge, where registered outputs are stable.
  task automatic axi_step();
    @(posedge aclk);
    #0.1;
  endtask

  // Write one register; an abandoned access returns RESP_NONE.
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, output logic [1:0] resp,
                           input logic [3:0] strb = 4'hf);
    bit aw_done;
    bit w_done;
    bit aw_taken;
    bit w_taken;
    bit b_taken;
    logic [1:0] b_resp;
    int waited;
    resp = RESP_NONE;
    axi_awvalid = 1;
    axi_awaddr = addr;
    axi_wvalid = 1;
    axi_wdata = data;
    axi_wstrb = strb;
    axi_bready = 1;
    aw_done = 0;
    w_done = 0;
    waited = 0;
    forever begin
      @(negedge aclk);
      aw_taken = axi_awvalid && axi_awready === 1'b1;
      w_taken = axi_wvalid && axi_wready === 1'b1;
      b_taken = axi_bvalid === 1'b1;
      b_resp = axi_bresp;
      axi_step();
      if (axi_abandon)
        break;
      if (aw_taken) begin
        aw_done = 1;
        axi_awvalid = 0;
      end
      if (w_taken) begin
        w_done = 1;
        axi_wvalid = 0;
      end
      if (b_taken) begin
        if (!aw_done || !w_done)
          fail($sformatf("AXI write response to %h before its address and data were taken", addr));
        resp = b_resp;
        break;
      end
      waited++;
      if (waited > axi_timeout) begin
        fail($sformatf("AXI write to %h had no response", addr));
        break;
      end
    end
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_bready = 0;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit ar_done;
    bit ar_taken;
    bit r_taken;
    logic [1:0] r_resp;
    logic [31:0] r_data;
    int waited;
    resp = RESP_NONE;
    data = 'x;
    axi_arvalid = 1;
    axi_araddr = addr;
    axi_rready = 1;
    ar_done = 0;
    waited = 0;
    forever begin
      @(negedge aclk);
      ar_taken = axi_arvalid && axi_arready === 1'b1;
      r_taken = axi_rvalid === 1'b1;
      r_resp = axi_rresp;
      r_data = axi_rdata;
      axi_step();
      if (axi_abandon)
        break;
      if (ar_taken) begin
        ar_done = 1;
        axi_arvalid = 0;
      end
      if (r_taken) begin
        if (!ar_done)
          fail($sformatf("AXI read data from %h before its address was taken", addr));
        resp = r_resp;
        data = r_data;
        break;
      end
      waited++;
      if (waited > axi_timeout) begin
        fail($sformatf("AXI read of %h had no response", addr));
        break;
      end
    end
    axi_arvalid = 0;
    axi_rready = 0;
  endtask

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [31:0] ID_VALUE = 32'h574c_4b31;
  localparam logic [15:0] REG_RX_CRC_ERRORS = 16'h0100;
  localparam logic [15:0] REG_RX_CTRL_ERRORS = 16'h0104;
  localparam logic [15:0] REG_RX_FRAMING_ERRORS = 16'h0108;
  localparam logic [15:0] REG_RX_MALFORMED = 16'h010c;
  localparam logic [15:0] REG_RX_ABORTS = 16'h0110;
  localparam logic [15:0] REG_RX_OVERRUNS = 16'h0114;
  localparam logic [15:0] REG_TX_BURSTS = 16'h0118;
  localparam logic [15:0] REG_TX_DISCARDS = 16'h011c;
  localparam logic [15:0] REG_TX_RETRIES = 16'h0120;
  localparam logic [11:0] PART_IN_PACKETS = 12'h100;
  localparam logic [11:0] PART_IN_ERROR_DROPS = 12'h104;
  localparam logic [11:0] PART_IN_ABORT_DROPS = 12'h108;
  localparam logic [11:0] PART_IN_LONG_DROPS = 12'h10c;
  localparam logic [11:0] PART_IN_SPACE_DROPS = 12'h110;
  localparam logic [11:0] PART_IN_MALFORMED = 12'h114;
  localparam logic [11:0] PART_CREQ_PACKETS = 12'h180;
  localparam logic [11:0] PART_CRSP_RETURNS = 12'h184;
  localparam logic [11:0] PART_CRSP_ERRORS = 12'h188;
  localparam logic [11:0] PART_CRSP_TAG_ERRORS = 12'h18c;
  localparam logic [11:0] PART_CRSP_LENGTH_ERRORS = 12'h190;
  localparam logic [11:0] PART_CRSP_TAG_CHANGES = 12'h194;
  localparam logic [11:0] PART_OUT_PACKETS = 12'h198;
  localparam logic [11:0] PART_OUT_BURSTS = 12'h19c;
  localparam logic [11:0] PART_OUT_RETRIES = 12'h1a0;
  localparam logic [11:0] PART_STATUS = 12'h1f0;
  localparam logic [11:0] PART_CONFIG = 12'h1f4;
  localparam logic [31:0] PART_STATUS_IDLE = 32'h0000_4040;

  function automatic logic [15:0] part_addr(int part, logic [11:0] offset);
    return 16'((part + 1) * 4096) | 16'(offset);
  endfunction

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] value);
    logic [1:0] resp;
    axi_read(addr, value, resp);
    if (resp !== RESP_OKAY)
      fail($sformatf("read of %h answered %b", addr, resp));
  endtask

  function automatic logic [15:0] handle_addr(int chan);
    return 16'((chan / 64 + 1) * 4096 + (chan % 64) * 4);
  endfunction

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value, input logic [1:0] want,
                             input string what);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== want)
      fail($sformatf("%s: read of %h answered %b, expected %b", what, addr, resp, want));
    else if (want == RESP_OKAY && data !== value)
      fail($sformatf("%s: read of %h gave %h, expected %h", what, addr, data, value));
  endtask

  task automatic set_handle(int chan, int value);
    logic [1:0] resp;
    handle_write_begin(chan, value);
    axi_write(handle_addr(chan), 32'(value), resp);
    handle_write_end(chan, resp == RESP_OKAY);
    if (resp !== RESP_OKAY)
      fail($sformatf("handle write of channel %0d answered %b", chan, resp));
  endtask

  function automatic void init();
    for (int c = 0; c < 256; c++) begin
      handle_of[c] = 0;
      handle_pending[c] = -1;
      dut_xoff[c] = 1;
      dut_xoff_cycle[c] = -1000;
      near_cap_cycle[c] = -100000;
    end
    axi_idle();
  endfunction

  // traffic tasks
  function automatic void queue_packet(int chan, int len);
    packet p;
    p = make_packet(chan, len);
    start_q.push_back(p);
  endfunction

  // Send a packet longer than 2,048 bytes next on the channel, which the partition drops at its 65th word.
  function automatic void queue_too_long(int chan);
    packet p;
    p = make_packet(chan, 2100);
    p.must_drop = 1;
    p.drop_reason = "longer than 2,048 bytes";
    start_q.push_front(p);
    oversize_packets++;
    part_long[chan / 64]++;
  endfunction

  // Draw a size from the 7:4:1 mix of 64, 576 and 1,500 bytes.
  function automatic int mix_size();
    int pick;
    pick = rand_below(12);
    if (pick < 7)
      return 64;
    if (pick < 11)
      return 576;
    return 1500;
  endfunction

endpackage
