// Cipher request side

module cipher_req
  import wrangell_part_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Completed packets from the ingress side
  input  logic                pkt_valid,
  input  chan_t               pkt_chan,
  input  chunk_t              pkt_head,
  input  pkt_bytes_t          pkt_bytes,
  input  handle_t             pkt_handle,

  // Reassembly buffer read port and chunk chain
  output logic                rd_req,
  output chunk_t              rd_chunk,
  output word_index_t         rd_word,
  input  logic                rd_grant,
  input  logic                rd_valid,
  input  word_t               rd_data,
  output chunk_t              lk_chunk,
  input  chunk_t              lk_next,
  output logic                free_valid,
  output chunk_t              free_chunk,

  // Tags and reservations
  input  logic                alloc_ready,
  input  tag_t                alloc_tag,
  output logic                alloc_valid,
  output chan_t               alloc_chan,
  output logic [3:0]          alloc_need,
  output pkt_bytes_t          alloc_limit,
  output logic                alloc_shared,
  input  logic [CHANNELS-1:0] cap_full,
  input  logic                cap_release_valid,
  input  chan_t               cap_release_chan,
  input  logic [CHANNELS-1:0] chan_shared,
  input  logic [6:0]          shared_room,
  input  logic                shared_tag_free,
  input  logic [6:0]          avail,

  // Request link, before the pin registers
  input  logic                req_ready,
  output logic                req_valid,
  output word_t               req_data,
  output tag_t                req_tag,
  output logic                req_last,
  output word_bytes_t         req_bytes,
  output handle_t             req_handle,
  output logic                issue_valid,
  output logic                packet_event
);

  localparam int QUEUE = CHUNKS;
  localparam int PREFETCH = 4;

  typedef struct packed {
    pkt_bytes_t bytes;
    handle_t    handle;
  } payload_t;

  typedef struct packed {
    tag_t       tag;
    chunk_t     head;
    pkt_bytes_t bytes;
    handle_t    handle;
  } job_t;

  typedef struct packed {
    logic        first;
    logic        last;
    word_bytes_t bytes;
    tag_t        tag;
    handle_t     handle;
  } side_t;

  logic               push_valid;
  chan_t              push_chan;
  chunk_t             push_head;
  payload_t           push_payload;

  payload_t           payload [QUEUE];
  logic               order_valid [QUEUE];
  logic               order_capped [QUEUE];
  logic               order_held [QUEUE];
  chunk_t             order_index [QUEUE];
  chan_t              order_chan [QUEUE];
  logic [6:0]         queued;

  logic [QUEUE-1:0]   eligible;
  logic [QUEUE-1:0]   first_eligible;
  chunk_t             first_index;
  chan_t              first_chan;
  logic               select_valid;
  chunk_t             select_index;
  chan_t              select_chan;
  payload_t           select_payload;
  logic               held_valid;
  chunk_t             held_index;
  chan_t              held_chan;
  payload_t           held_payload;
  logic [3:0]         held_need;
  logic               held_take;
  logic [QUEUE-1:0]   held_hit;
  logic [QUEUE-1:0]   held_above;
  logic [QUEUE-1:0]   held_next;
  logic [CHANNELS-1:0] cap_full_q;
  logic               commit_q;
  chan_t              commit_chan_q;
  logic               recent;

  logic               select_capped;
  logic               held_shared;
  logic               select_parked;
  logic               pool_open;
  logic               job_space;
  logic               commit;
  logic               reject;
  chan_t              sweep_chan;
  logic [CHANNELS-1:0] sweep_ready;
  logic               sweep_hit;
  logic               sweep_clear;
  logic               clear;
  chan_t              cam_chan;
  logic [QUEUE-1:0]   cam_hit;
  logic [QUEUE-1:0]   capped_next;
  logic [CHANNELS-1:0] marked;
  logic               push_marked;
  logic [6:0]         tail;

  job_t               job [2];
  logic               job_write;
  logic               job_read;
  logic [1:0]         job_fill;
  logic               job_take;

  logic               active;
  tag_t               send_tag;
  handle_t            send_handle;
  chunk_t             send_chunk;
  chunk_t             send_next;
  logic [5:0]         send_word;
  logic [5:0]         send_last_word;
  word_bytes_t        send_last_bytes;
  logic               send_final;
  logic               chunk_end;

  logic               side_valid [2];
  side_t              side [2];
  word_t              fifo_data [PREFETCH];
  side_t              fifo_side [PREFETCH];
  logic [1:0]         fifo_write;
  logic [1:0]         fifo_read;
  logic [2:0]         fifo_fill;
  logic               fifo_pop;
  logic [2:0]         in_flight;

  // Register each completed packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= pkt_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pkt_valid) begin
      push_chan <= pkt_chan;
      push_head <= pkt_head;
      push_payload.bytes <= pkt_bytes;
      push_payload.handle <= pkt_handle;
    end
  end

  // Keep the payload by first chunk, which no other queued packet holds
  for (genvar i = 0; i < QUEUE; i++) begin : g_payload
    logic     load;
    logic     gclk;
    payload_t value;

    assign load = push_valid & (push_head == 6'(i));

    clock_gate u_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      value <= push_payload;
    end

    assign payload[i] = value;
  end

  // Find the oldest eligible packet besides the held one
  for (genvar i = 0; i < QUEUE; i++) begin : g_eligible
    assign held_hit[i] = order_held[i];
    assign eligible[i] = order_valid[i] & ~order_capped[i] & ~order_held[i];
    assign held_next[i] = held_take ? (select_valid & ~reject & order_valid[i] & (order_index[i] == select_index)) : order_held[i];
  end

  assign first_eligible = eligible & ~(eligible - 1'b1);

  always_comb begin
    first_index = '0;
    first_chan = '0;
    for (int i = 0; i < QUEUE; i++) begin
      first_index = first_index | (order_index[i] & {6{first_eligible[i]}});
      first_chan = first_chan | (order_chan[i] & {6{first_eligible[i]}});
    end
  end

  // Select, then hold for commit.
  // A selection taken into the hold stage is repeated by the next one, so that one is dropped.
  // A rejected packet can have a younger one of its channel in the select stage, so both stages start again.
  assign held_take = ~held_valid | commit | reject;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      select_valid <= (|eligible) & ~(held_take & select_valid) & ~reject;
      if (held_take) begin
        held_valid <= select_valid & ~reject;
      end
    end
  end

  always_ff @(posedge clk) begin
    select_index <= first_index;
    select_chan <= first_chan;
  end

  // Size the largest return in chunks
  assign select_payload = payload[select_index];

  always_ff @(posedge clk) begin
    if (held_take) begin
      held_index <= select_index;
      held_chan <= select_chan;
      held_payload <= select_payload;
      held_need <= select_payload.bytes[11:8] + 4'd1 + 4'(select_payload.bytes[7:0] > 8'(CHUNK_BYTES - MAX_EXPANSION));
    end
  end

  // Commit the held packet once a tag and its chunks are free; nothing overtakes it meanwhile.
  // The copy of the caps is a cycle old, so a packet right behind one of its own channel waits a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_q <= 1'b0;
    end else begin
      commit_q <= commit;
    end
  end

  always_ff @(posedge clk) begin
    cap_full_q <= cap_full;
    commit_chan_q <= held_chan;
  end

  // Look up whether the held packet needs a shared place, a cycle old like the caps
  always_ff @(posedge clk) begin
    held_shared <= held_take ? chan_shared[select_chan] : chan_shared[held_chan];
  end

  assign recent = commit_q & (commit_chan_q == held_chan);
  assign select_capped = cap_full_q[held_chan];
  assign select_parked = held_shared & ((7'(held_need) > shared_room) | ~shared_tag_free);
  assign job_space = job_fill != 2'd2;
  assign commit = held_valid & ~select_capped & ~select_parked & ~recent & alloc_ready & job_space
                & (avail >= 7'(held_need));
  assign reject = held_valid & (select_capped | select_parked);

  assign alloc_valid = commit;
  assign alloc_chan = held_chan;
  assign alloc_need = held_need;
  assign alloc_limit = held_payload.bytes + pkt_bytes_t'(MAX_EXPANSION);
  assign alloc_shared = held_shared;

  // Sweep the channels parked for the shared pool, and unpark one once a largest packet fits or it needs none
  assign pool_open = (shared_room >= 7'(MAX_RETURN_CHUNKS)) & shared_tag_free;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_sweep
    assign sweep_ready[c] = marked[c] & ~cap_full_q[c] & (pool_open | ~chan_shared[c]);
  end

  assign sweep_hit = sweep_ready[sweep_chan];
  assign sweep_clear = sweep_hit & ~cap_release_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_chan <= '0;
    end else if (!(sweep_hit && cap_release_valid)) begin
      sweep_chan <= sweep_chan + 6'd1;
    end
  end

  // Mark the packets of a capped or parked channel, and clear the marks when it may go on
  assign clear = cap_release_valid | sweep_clear;
  assign cam_chan = cap_release_valid ? cap_release_chan : sweep_clear ? sweep_chan : held_chan;

  for (genvar i = 0; i < QUEUE; i++) begin : g_cam
    assign cam_hit[i] = order_chan[i] == cam_chan;
  end

  // Mark a new packet like the older ones of its channel, so that it never overtakes them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marked <= '0;
    end else if (clear) begin
      marked[cam_chan] <= 1'b0;
    end else if (reject) begin
      marked[held_chan] <= 1'b1;
    end
  end

  always_comb begin
    push_marked = marked[push_chan];
    if (clear & (cam_chan == push_chan)) begin
      push_marked = 1'b0;
    end else if (~clear & reject & (held_chan == push_chan)) begin
      push_marked = 1'b1;
    end
  end

  // Close the gap of the committed packet and append at the tail
  assign held_above[0] = held_hit[0];

  for (genvar i = 1; i < QUEUE; i++) begin : g_above
    assign held_above[i] = held_above[i - 1] | held_hit[i];
  end

  assign tail = queued - 7'(commit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
      for (int i = 0; i < QUEUE; i++) begin
        order_valid[i] <= 1'b0;
      end
    end else begin
      queued <= queued + 7'(push_valid) - 7'(commit);
      for (int i = 0; i < QUEUE; i++) begin
        if (push_valid & (tail == 7'(i))) begin
          order_valid[i] <= 1'b1;
        end else if (commit & held_above[i]) begin
          order_valid[i] <= (i < QUEUE - 1) ? order_valid[(i + 1) % QUEUE] : 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE; i++) begin
        order_held[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < QUEUE; i++) begin
        if (push_valid & (tail == 7'(i))) begin
          order_held[i] <= 1'b0;
        end else if (commit & held_above[i]) begin
          order_held[i] <= (i < QUEUE - 1) ? held_next[(i + 1) % QUEUE] : 1'b0;
        end else begin
          order_held[i] <= held_next[i];
        end
      end
    end
  end

  for (genvar i = 0; i < QUEUE; i++) begin : g_capped
    assign capped_next[i] = (order_capped[i] | (reject & cam_hit[i])) & ~(clear & cam_hit[i]);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE; i++) begin
      if (push_valid & (tail == 7'(i))) begin
        order_capped[i] <= push_marked;
        order_index[i] <= push_head;
        order_chan[i] <= push_chan;
      end else if (commit & held_above[i] & (i < QUEUE - 1)) begin
        order_capped[i] <= capped_next[(i + 1) % QUEUE];
        order_index[i] <= order_index[(i + 1) % QUEUE];
        order_chan[i] <= order_chan[(i + 1) % QUEUE];
      end else begin
        order_capped[i] <= capped_next[i];
      end
    end
  end

  // Hand committed packets to the sender
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_write <= 1'b0;
      job_read <= 1'b0;
      job_fill <= '0;
    end else begin
      if (commit) begin
        job_write <= ~job_write;
      end
      if (job_take) begin
        job_read <= ~job_read;
      end
      job_fill <= job_fill + 2'(commit) - 2'(job_take);
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      job[job_write].tag <= alloc_tag;
      job[job_write].head <= held_index;
      job[job_write].bytes <= held_payload.bytes;
      job[job_write].handle <= held_payload.handle;
    end
  end

  // Read the packet word by word while the prefetch has room
  assign in_flight = 3'(side_valid[0]) + 3'(side_valid[1]);
  assign rd_req = active & ((fifo_fill + in_flight) < 3'(PREFETCH));
  assign rd_chunk = send_chunk;
  assign rd_word = send_word[2:0];
  assign lk_chunk = send_chunk;

  assign send_final = send_word == send_last_word;
  assign chunk_end = send_final | (send_word[2:0] == 3'(WORDS_PER_CHUNK - 1));
  assign job_take = (job_fill != '0) & (~active | (rd_grant & send_final));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (job_take) begin
      active <= 1'b1;
    end else if (rd_grant & send_final) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    send_next <= lk_next;
    if (job_take) begin
      send_tag <= job[job_read].tag;
      send_handle <= job[job_read].handle;
      send_chunk <= job[job_read].head;
      send_word <= '0;
      send_last_word <= 6'((job[job_read].bytes - 1'b1) >> 5);
      send_last_bytes <= job[job_read].bytes[4:0];
    end else if (rd_grant) begin
      send_word <= send_word + 1'b1;
      if (chunk_end) begin
        send_chunk <= send_next;
      end
    end
  end

  // Free each reassembly chunk after its last read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= rd_grant & chunk_end;
    end
  end

  always_ff @(posedge clk) begin
    free_chunk <= send_chunk;
  end

  // Carry the word's fields beside the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_valid[0] <= 1'b0;
      side_valid[1] <= 1'b0;
    end else begin
      side_valid[0] <= rd_grant;
      side_valid[1] <= side_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    side[0].first <= send_word == '0;
    side[0].last <= send_final;
    side[0].bytes <= send_final ? send_last_bytes : '0;
    side[0].tag <= send_tag;
    side[0].handle <= send_handle;
    side[1] <= side[0];
  end

  // Prefetch words ahead of the link
  for (genvar i = 0; i < PREFETCH; i++) begin : g_prefetch
    logic  load;
    logic  gclk;
    word_t data;
    side_t fields;

    assign load = rd_valid & (fifo_write == 2'(i));

    clock_gate u_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      data <= rd_data;
      fields <= side[1];
    end

    assign fifo_data[i] = data;
    assign fifo_side[i] = fields;
  end

  assign fifo_pop = req_ready & (fifo_fill != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_fill <= '0;
    end else begin
      if (rd_valid) begin
        fifo_write <= fifo_write + 1'b1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 1'b1;
      end
      fifo_fill <= fifo_fill + 3'(rd_valid) - 3'(fifo_pop);
    end
  end

  // Send the head word
  assign req_valid = fifo_pop;
  assign req_data = fifo_data[fifo_read];
  assign req_tag = fifo_side[fifo_read].tag;
  assign req_last = fifo_pop & fifo_side[fifo_read].last;
  assign req_bytes = fifo_side[fifo_read].bytes;
  assign req_handle = fifo_side[fifo_read].handle;

  // Mark the tag outstanding with its first word, and count each packet with its last
  assign issue_valid = fifo_pop & fifo_side[fifo_read].first;
  assign packet_event = req_last;

endmodule
