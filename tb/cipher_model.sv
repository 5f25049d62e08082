// Cipher cluster model

module cipher_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   part,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [255:0] req_data,
  input  logic [5:0]   req_tag,
  input  logic         req_last,
  input  logic [4:0]   req_bytes,
  input  logic [15:0]  req_handle,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [255:0] rsp_data,
  output logic [5:0]   rsp_tag,
  output logic         rsp_last,
  output logic [4:0]   rsp_bytes,
  output logic         rsp_error
);

  timeunit 1ns;
  timeprecision 1ps;

  import tb_pkg::*;

  // work in flight, by tag
  bit busy[64];
  bit failed[64];
  bit spoiled[64];
  bit change_tag[64];
  longint ready_at[64];
  byte_array_t result[64];

  // request being received
  byte unsigned request[];
  byte unsigned incoming[$];
  bit receiving;
  int receive_tag;
  int receive_handle;

  // return being sent
  bit sending;
  int send_tag;
  int send_offset;

  // this link's random stream
  function automatic int stream();
    return STREAM_LINK + int'(part);
  endfunction

  int requests;
  int returns;
  int returns_begun;
  bit bubble_wait;

  initial begin
    req_ready = 0;
    rsp_valid = 0;
    rsp_data = '0;
    rsp_tag = '0;
    rsp_last = 0;
    rsp_bytes = '0;
    rsp_error = 0;
  end

  function automatic void drop_everything();
    foreach (busy[t])
      busy[t] = 0;
    incoming.delete();
    receiving = 0;
    sending = 0;
    bubble_wait = 0;
  endfunction

  function automatic void take_request_word();
    int count;
    int tag;
    tag = req_tag;
    if (!receiving) begin
      receiving = 1;
      receive_tag = tag;
      receive_handle = req_handle;
      if (busy[tag])
        fail($sformatf("cipher %0d: request on tag %0d, which has work in flight", part, tag));
    end else if (tag != receive_tag || int'(req_handle) != receive_handle) begin
      fail($sformatf("cipher %0d: tag or handle changed inside a request", part));
    end
    count = req_last ? (req_bytes == 0 ? 32 : int'(req_bytes)) : 32;
    for (int i = 0; i < count; i++)
      incoming.push_back(req_data[255 - 8 * i -: 8]);
    if (req_last) begin
      bit error;
      bit spoil;
      bit change;
      request = new[incoming.size()];
      foreach (incoming[i])
        request[i] = incoming[i];
      incoming.delete();
      receiving = 0;
      cipher_request(part, receive_tag, receive_handle, request, error, spoil, change, result[receive_tag]);
      busy[receive_tag] = 1;
      failed[receive_tag] = error;
      spoiled[receive_tag] = spoil;
      change_tag[receive_tag] = change;
      ready_at[receive_tag] = cycle + cipher_latency_min + rand_below(cipher_latency_spread + 1, stream());
      requests++;
    end
  endfunction

  // Return a finished job picked at random, so that returns come out of order. Every so often a return for a tag
  // that no request can have goes first, which the block must take and discard.
  function automatic void start_return();
    int ready[$];
    if (cipher_stray_every > 0 && returns_begun % cipher_stray_every == cipher_stray_every - 1) begin
      returns_begun++;
      result[STRAY_TAG] = new[1 + rand_below(80, stream())];
      foreach (result[STRAY_TAG][i])
        result[STRAY_TAG][i] = rand32(stream());
      send_tag = STRAY_TAG;
      send_offset = 0;
      sending = 1;
      return;
    end
    foreach (busy[t])
      if (busy[t] && ready_at[t] <= cycle)
        ready.push_back(t);
    if (ready.size() == 0 || chance(cipher_gap_percent, stream()))
      return;
    send_tag = ready[rand_below(ready.size(), stream())];
    send_offset = 0;
    sending = 1;
    returns_begun++;
  endfunction

  // ready at the pins in the last cycles, oldest last
  logic req_ready_last = 0;
  logic req_ready_before = 0;
  logic rsp_ready_last = 0;
  int stall_left = 0;

  // Let a paced link take the packet in progress up to its tail, and the tail and the next packet only where
  // pacing allows. The first word gives the packet, and so its length.
  function automatic bit pace_permits();
    byte_array_t head;
    int current;
    int left;
    current = -1;
    if (receiving && incoming.size() >= 8) begin
      head = new[8];
      foreach (head[i])
        head[i] = incoming[i];
      current = header_id(head);
      if (packets.exists(current)) begin
        left = (packets[current].len + 31) / 32 - incoming.size() / 32 - int'(req_ready_last) - int'(req_ready_before);
        if (left > pace_tail)
          return 1;
        if (left > 0)
          return pace_next(part, current, 1);
      end
    end
    return pace_next(part, current, pace_start_need(part));
  endfunction

  // Stall in runs of one to cipher_stall_max cycles, so that both words in flight after a drop are exercised.
  function automatic bit next_req_ready();
    if (cycle < cipher_hold_until || cycle < cipher_hold_part[part])
      return 0;
    if (cipher_pace[part] && !pace_permits())
      return 0;
    if (stall_left > 0) begin
      stall_left--;
      return 0;
    end
    if (chance(cipher_ready_percent, stream()))
      return 1;
    stall_left = chance(70, stream()) ? 0 : rand_below(cipher_stall_max, stream());
    return 1'b0;
  endfunction

  function automatic void drive_return_word();
    logic [255:0] word;
    int size;
    int count;
    bit last;
    size = result[send_tag].size();
    count = size - send_offset < 32 ? size - send_offset : 32;
    last = send_offset + 32 >= size;
    word = '0;
    for (int i = 0; i < count; i++)
      word[255 - 8 * i -: 8] = result[send_tag][send_offset + i];
    rsp_valid <= 1;
    rsp_data <= word;
    rsp_tag <= send_offset > 0 && change_tag[send_tag] ? 6'(STRAY_TAG) : 6'(send_tag);
    rsp_last <= last;
    rsp_bytes <= 5'(count);
    rsp_error <= last && failed[send_tag];

    // count the word as sent, because every cycle with valid is a transfer
    send_offset += 32;
    if (last && send_tag == STRAY_TAG) begin
      if (!core_in_reset)
        part_tag_errors[part]++;
      sending = 0;
    end else if (last) begin
      cipher_returned(part, size, failed[send_tag] || spoiled[send_tag]);
      busy[send_tag] = 0;
      sending = 0;
      returns++;
    end
  endfunction

  // Treat the link as in reset until the core reset has reached its outputs.
  always @(posedge clk) begin
    if (rst_n !== 1'b1 || !core_reset_taken) begin
      drop_everything();
      req_ready_last = 0;
      req_ready_before = 0;
      rsp_ready_last = 0;
      stall_left = 0;
      req_ready <= 0;
      rsp_valid <= 0;
      rsp_last <= 0;
      rsp_error <= 0;
    end else begin
      // take every request word shown, and flag one that ready did not permit
      if (req_valid === 1'b1) begin
        if (req_ready_before !== 1'b1)
          fail($sformatf("cipher %0d: request word with tag %0d although req_ready was 0 two cycles earlier",
                         part, req_tag));
        take_request_word();
      end else if (req_valid !== 1'b0) begin
        fail($sformatf("cipher %0d: request valid is unknown", part));
      end
      req_ready_before = req_ready_last;
      req_ready_last = req_ready;
      req_ready <= next_req_ready();

      // drive the next return word where ready two cycles before it permits one
      if (rsp_ready !== 1'b0 && rsp_ready !== 1'b1)
        fail($sformatf("cipher %0d: return ready is unknown", part));
      if (!sending)
        start_return();
      if (sending && rsp_ready_last === 1'b1 && !bubble_wait) begin
        drive_return_word();
        bubble_wait = sending && chance(cipher_bubble_percent, stream());
      end else begin
        bubble_wait = 0;
        rsp_valid <= 0;
        rsp_last <= 0;
        rsp_error <= 0;
      end
      rsp_ready_last = rsp_ready;
    end
  end

endmodule
