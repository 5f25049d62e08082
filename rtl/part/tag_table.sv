// Cipher tag table

module tag_table
  import wrangell_part_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [1:0]           part_id,

  // Allocation by the request side
  output logic                 alloc_ready,
  output tag_t                 alloc_tag,
  input  logic                 alloc_valid,
  input  chan_t                alloc_chan,
  input  logic [3:0]           alloc_need,
  input  pkt_bytes_t           alloc_limit,
  input  logic                 alloc_shared,
  output logic [CHANNELS-1:0]  cap_full,
  output logic                 cap_release_valid,
  output chan_t                cap_release_chan,
  output logic [CHANNELS-1:0]  chan_shared,
  output logic [6:0]           shared_room,
  output logic                 shared_tag_free,
  output logic [CHANNELS-1:0]  view_xoff,

  // Returns
  input  logic                 issue_valid,
  input  tag_t                 issue_tag,
  input  tag_t                 lookup_tag,
  output logic                 lookup_ok,
  output pkt_bytes_t           lookup_limit,
  input  logic                 begin_valid,
  input  logic                 end_valid,
  input  tag_t                 end_tag,
  input  chunk_t               end_head,
  input  logic [3:0]           end_used,
  input  pkt_bytes_t           end_bytes,
  input  logic                 end_drop,

  // Egress scheduling
  output logic [IN_FLIGHT-1:0] send_ready,
  output logic [IN_FLIGHT-1:0] drop_ready,
  input  logic [$clog2(IN_FLIGHT)-1:0] pick_tag,
  output chan_t                pick_chan,
  output chunk_t               pick_head,
  output pkt_bytes_t           pick_bytes,
  output logic [3:0]           pick_sent,
  input  logic [$clog2(IN_FLIGHT)-1:0] current_tag,
  output logic [3:0]           current_sent,
  output logic                 current_replay,
  output logic                 current_xoff,
  input  logic                 burst_valid,
  input  logic [$clog2(IN_FLIGHT)-1:0] burst_tag,
  input  logic                 consume_valid,
  input  logic [$clog2(IN_FLIGHT)-1:0] consume_tag,
  input  chan_t                consume_chan,
  output logic                 consume_ready,

  // Merge feedback and flow control
  input  logic                 ack_valid,
  input  chan_t                ack_chan,
  input  logic                 retry_valid,
  input  chan_t                retry_chan,
  input  logic                 fc_upd_valid,
  input  logic [3:0]           fc_upd_block,
  input  logic [15:0]          fc_upd_xoff,
  output logic                 burst_acked,
  output logic                 packet_acked,

  // Chunk release
  output logic                 release_valid,
  output chunk_t               release_head,
  output logic [3:0]           release_used,
  output logic [3:0]           release_need,
  input  logic                 release_done,
  output logic [5:0]           tags_in_use
);

  typedef enum logic [2:0] {
    TAG_FREE,
    TAG_RESERVED,
    TAG_ISSUED,
    TAG_RETURNING,
    TAG_RETURNED,
    TAG_DROP,
    TAG_SENDING,
    TAG_RETIRING
  } tag_state_t;

  localparam int POS_W = $clog2(PENDING_CAP);
  localparam int COUNT_W = $clog2(PENDING_CAP + 1);
  localparam int TAG_W = $clog2(IN_FLIGHT);
  localparam int BURST_W = $clog2(MAX_RETURN_CHUNKS + 1);

  tag_state_t         state [IN_FLIGHT];
  chan_t              chan [IN_FLIGHT];
  logic [POS_W-1:0]   position [IN_FLIGHT];
  logic [3:0]         need [IN_FLIGHT];
  pkt_bytes_t         limit [IN_FLIGHT];
  chunk_t             head [IN_FLIGHT];
  logic [3:0]         used [IN_FLIGHT];
  pkt_bytes_t         bytes [IN_FLIGHT];
  logic [BURST_W-1:0] bursts [IN_FLIGHT];
  logic [BURST_W-1:0] sent [IN_FLIGHT];
  logic [BURST_W-1:0] acked [IN_FLIGHT];
  logic               replay [IN_FLIGHT];
  logic               xoff [IN_FLIGHT];

  logic [COUNT_W-1:0] count [CHANNELS];
  logic [CHANNELS-1:0] chan_xoff;
  logic [CHANNELS-1:0] own;
  logic               shared [IN_FLIGHT];
  logic [6:0]         shared_chunks;
  logic [TAG_W:0]     shared_tags;
  logic [TAG_W-1:0]   ack_tag;
  logic [TAG_W-1:0]   retire_tag;
  logic               retire_shared;
  logic [3:0]         retire_need;

  logic               fc_mine;
  logic [CHANNELS-1:0] fc_hit;
  logic               alloc_xoff;
  logic [POS_W-1:0]   alloc_position;
  logic               alloc_same_retire;

  logic [IN_FLIGHT-1:0] ack_hit;
  logic [IN_FLIGHT-1:0] retry_hit;
  logic [IN_FLIGHT-1:0] ack_last;
  chan_t              ack_stage_chan;
  logic               ack_retire;
  logic               retire_valid;
  chan_t              retire_chan;

  logic [IN_FLIGHT-1:0] retiring;
  logic [IN_FLIGHT-1:0] retiring_first;
  logic [TAG_W-1:0]   retiring_index;
  logic               release_busy;
  tag_t               release_tag;

  logic [TAG_W:0]     fresh;
  tag_t               free_list [IN_FLIGHT];
  logic [TAG_W-1:0]   free_read;
  logic [TAG_W-1:0]   free_write;
  logic [TAG_W:0]     free_count;

  // Take flow control for this partition
  assign fc_mine = fc_upd_valid & (fc_upd_block[3:2] == part_id);

  for (genvar c = 0; c < CHANNELS; c++) begin : g_fc
    assign fc_hit[c] = fc_mine & (fc_upd_block[1:0] == 2'(c / 16));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chan_xoff <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (fc_hit[c]) begin
          chan_xoff[c] <= fc_upd_xoff[c % 16];
        end
      end
    end
  end

  // Hand out fresh tags first, then freed ones
  assign alloc_ready = (fresh < (TAG_W + 1)'(IN_FLIGHT)) | (free_count != '0);
  always_comb begin
    alloc_tag = tag_t'(fresh);
    for (int t = 0; t < IN_FLIGHT; t++) begin
      if ((fresh == (TAG_W + 1)'(IN_FLIGHT)) & (free_read == TAG_W'(t))) begin
        alloc_tag = free_list[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= '0;
      free_read <= '0;
      free_write <= '0;
      free_count <= '0;
    end else begin
      if (alloc_valid) begin
        if (fresh < (TAG_W + 1)'(IN_FLIGHT)) begin
          fresh <= fresh + 1'b1;
        end else begin
          free_read <= (free_read == TAG_W'(IN_FLIGHT - 1)) ? '0 : free_read + 1'b1;
        end
      end
      if (release_done) begin
        free_write <= (free_write == TAG_W'(IN_FLIGHT - 1)) ? '0 : free_write + 1'b1;
      end
      free_count <= free_count + (TAG_W + 1)'(release_done) - (TAG_W + 1)'(alloc_valid & (fresh == (TAG_W + 1)'(IN_FLIGHT)));
    end
  end

  always_ff @(posedge clk) begin
    if (release_done) begin
      free_list[free_write] <= release_tag;
    end
  end

  // Count packets in flight per channel
  assign alloc_same_retire = retire_valid & (retire_chan == alloc_chan);
  assign alloc_position = POS_W'(count[alloc_chan]) - POS_W'(alloc_same_retire);
  assign alloc_xoff = (fc_mine & (fc_upd_block[1:0] == alloc_chan[5:4])) ? fc_upd_xoff[alloc_chan[3:0]] : chan_xoff[alloc_chan];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        count[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        count[c] <= count[c] + COUNT_W'(alloc_valid & (alloc_chan == 6'(c))) - COUNT_W'(retire_valid & (retire_chan == 6'(c)));
      end
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_cap
    assign cap_full[c] = count[c] >= COUNT_W'(PENDING_CAP);
  end

  // Own places, each held by one packet in flight of its channel
  assign retire_shared = shared[retire_tag];
  assign retire_need = need[retire_tag];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_own
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        own[c] <= 1'b0;
      end else if (alloc_valid && (alloc_chan == 6'(c)) && !alloc_shared) begin
        own[c] <= 1'b1;
      end else if (retire_valid && (retire_chan == 6'(c)) && !retire_shared) begin
        own[c] <= 1'b0;
      end
    end
  end

  // Count the chunks and tags of the shared pool
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shared_chunks <= '0;
      shared_tags <= '0;
    end else begin
      shared_chunks <= shared_chunks + ((alloc_valid && alloc_shared) ? 7'(alloc_need) : 7'd0)
                     - ((retire_valid && retire_shared) ? 7'(retire_need) : 7'd0);
      shared_tags <= shared_tags + (TAG_W + 1)'(alloc_valid & alloc_shared) - (TAG_W + 1)'(retire_valid & retire_shared);
    end
  end

  assign shared_room = 7'(SHARED_CHUNKS) - shared_chunks;
  assign shared_tag_free = shared_tags < (TAG_W + 1)'(SHARED_TAGS);
  assign chan_shared = own | chan_xoff;
  assign view_xoff = chan_xoff;

  // Tell the request side a cycle later, as its own copy of the caps is a cycle old
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_release_valid <= 1'b0;
    end else begin
      cap_release_valid <= retire_valid & cap_full[retire_chan];
    end
  end

  always_ff @(posedge clk) begin
    cap_release_chan <= retire_chan;
  end

  // Check the start of a return
  always_comb begin
    lookup_ok = 1'b0;
    lookup_limit = '0;
    for (int t = 0; t < IN_FLIGHT; t++) begin
      if (lookup_tag == tag_t'(t)) begin
        lookup_ok = state[t] == TAG_ISSUED;
        lookup_limit = limit[t];
      end
    end
  end

  // Find the tag of an ack or retry by its channel
  for (genvar t = 0; t < IN_FLIGHT; t++) begin : g_match
    assign send_ready[t] = (position[t] == '0) & ~xoff[t]
                         & ((state[t] == TAG_RETURNED) | ((state[t] == TAG_SENDING) & (sent[t] != bursts[t])));
    assign drop_ready[t] = (position[t] == '0) & (state[t] == TAG_DROP);
    assign ack_last[t] = ack_hit[t] & ((acked[t] + 1'b1) == bursts[t]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_hit <= '0;
      retry_hit <= '0;
    end else begin
      for (int t = 0; t < IN_FLIGHT; t++) begin
        ack_hit[t] <= ack_valid & (state[t] == TAG_SENDING) & (chan[t] == ack_chan);
        retry_hit[t] <= retry_valid & (state[t] == TAG_SENDING) & (chan[t] == retry_chan);
      end
    end
  end

  always_ff @(posedge clk) begin
    ack_stage_chan <= ack_chan;
  end

  assign ack_retire = |ack_last;
  assign burst_acked = |ack_hit;
  assign packet_acked = ack_retire;

  // Retire one packet per cycle; acks go first
  assign consume_ready = ~ack_retire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= ack_retire | consume_valid;
    end
  end

  always_comb begin
    ack_tag = '0;
    for (int t = 0; t < IN_FLIGHT; t++) begin
      if (ack_last[t]) begin
        ack_tag = TAG_W'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    retire_chan <= ack_retire ? ack_stage_chan : consume_chan;
    retire_tag <= ack_retire ? ack_tag : consume_tag;
  end

  // Update the state of each tag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < IN_FLIGHT; t++) begin
        state[t] <= TAG_FREE;
      end
    end else begin
      for (int t = 0; t < IN_FLIGHT; t++) begin
        if (alloc_valid & (alloc_tag == tag_t'(t))) begin
          state[t] <= TAG_RESERVED;
        end else if (issue_valid & (issue_tag == tag_t'(t))) begin
          state[t] <= TAG_ISSUED;
        end else if (begin_valid & lookup_ok & (lookup_tag == tag_t'(t))) begin
          state[t] <= TAG_RETURNING;
        end else if (end_valid & (end_tag == tag_t'(t))) begin
          state[t] <= end_drop ? TAG_DROP : TAG_RETURNED;
        end else if (ack_last[t] | (consume_valid & consume_ready & (consume_tag == TAG_W'(t)))) begin
          state[t] <= TAG_RETIRING;
        end else if (burst_valid & (burst_tag == TAG_W'(t))) begin
          state[t] <= TAG_SENDING;
        end else if (release_done & (release_tag == tag_t'(t))) begin
          state[t] <= TAG_FREE;
        end
      end
    end
  end

  // Move up the packets behind a retired one
  always_ff @(posedge clk) begin
    for (int t = 0; t < IN_FLIGHT; t++) begin
      if (alloc_valid & (alloc_tag == tag_t'(t))) begin
        position[t] <= alloc_position;
      end else if (retire_valid & (chan[t] == retire_chan) & (state[t] != TAG_FREE) & (position[t] != '0)) begin
        position[t] <= position[t] - 1'b1;
      end
    end
  end

  // Follow the own view of XOFF
  always_ff @(posedge clk) begin
    for (int t = 0; t < IN_FLIGHT; t++) begin
      if (alloc_valid & (alloc_tag == tag_t'(t))) begin
        xoff[t] <= alloc_xoff;
      end else if (fc_mine & (fc_upd_block[1:0] == chan[t][5:4])) begin
        xoff[t] <= fc_upd_xoff[chan[t][3:0]];
      end
    end
  end

  // Count bursts sent and acked; a retry rewinds to the first burst without ack
  always_ff @(posedge clk) begin
    for (int t = 0; t < IN_FLIGHT; t++) begin
      if (alloc_valid & (alloc_tag == tag_t'(t))) begin
        sent[t] <= '0;
        acked[t] <= '0;
        replay[t] <= 1'b0;
      end else begin
        if (ack_hit[t]) begin
          acked[t] <= acked[t] + 1'b1;
        end
        if (retry_hit[t]) begin
          sent[t] <= acked[t] + BURST_W'(ack_hit[t]);
          replay[t] <= 1'b1;
        end else if (burst_valid & (burst_tag == TAG_W'(t))) begin
          sent[t] <= sent[t] + 1'b1;
          replay[t] <= 1'b0;
        end
      end
    end
  end

  // Store the fields of each tag behind per-tag clock gates
  for (genvar t = 0; t < IN_FLIGHT; t++) begin : g_fields
    logic alloc_load;
    logic end_load;
    logic alloc_clk;
    logic end_clk;

    assign alloc_load = alloc_valid & (alloc_tag == tag_t'(t));
    assign end_load = end_valid & (end_tag == tag_t'(t));

    clock_gate u_alloc_gate (
      .clk     (clk),
      .enable  (alloc_load),
      .scan_en (scan_en),
      .gclk    (alloc_clk)
    );

    clock_gate u_end_gate (
      .clk     (clk),
      .enable  (end_load),
      .scan_en (scan_en),
      .gclk    (end_clk)
    );

    chan_t      chan_value;
    logic [3:0] need_value;
    pkt_bytes_t limit_value;
    logic       shared_value;
    chunk_t     head_value;
    logic [3:0] used_value;
    pkt_bytes_t bytes_value;
    logic [BURST_W-1:0] bursts_value;

    always_ff @(posedge alloc_clk) begin
      chan_value <= alloc_chan;
      need_value <= alloc_need;
      limit_value <= alloc_limit;
      shared_value <= alloc_shared;
    end

    always_ff @(posedge end_clk) begin
      head_value <= end_head;
      used_value <= end_used;
      bytes_value <= end_bytes;
      bursts_value <= BURST_W'(end_bytes[11:8]) + BURST_W'(end_bytes[7:0] != '0);
    end

    assign chan[t] = chan_value;
    assign need[t] = need_value;
    assign shared[t] = shared_value;
    assign limit[t] = limit_value;
    assign head[t] = head_value;
    assign used[t] = used_value;
    assign bytes[t] = bytes_value;
    assign bursts[t] = bursts_value;
  end

  // Show the fields that egress reads
  always_comb begin
    pick_chan = '0;
    pick_head = '0;
    pick_bytes = '0;
    pick_sent = '0;
    current_sent = '0;
    current_replay = 1'b0;
    current_xoff = 1'b0;
    for (int t = 0; t < IN_FLIGHT; t++) begin
      if (pick_tag == TAG_W'(t)) begin
        pick_chan = chan[t];
        pick_head = head[t];
        pick_bytes = bytes[t];
        pick_sent = 4'(sent[t]);
      end
      if (current_tag == TAG_W'(t)) begin
        current_sent = 4'(sent[t]);
        current_replay = replay[t];
        current_xoff = xoff[t];
      end
    end
  end

  // Release the chunks of retired tags one tag at a time
  for (genvar t = 0; t < IN_FLIGHT; t++) begin : g_retiring
    assign retiring[t] = state[t] == TAG_RETIRING;
  end

  assign retiring_first = retiring & ~(retiring - 1'b1);

  always_comb begin
    retiring_index = '0;
    for (int t = 0; t < IN_FLIGHT; t++) begin
      if (retiring_first[t]) begin
        retiring_index = TAG_W'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_busy <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      release_valid <= ~release_busy & (|retiring);
      if (~release_busy & (|retiring)) begin
        release_busy <= 1'b1;
      end else if (release_done) begin
        release_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~release_busy) begin
      release_tag <= tag_t'(retiring_index);
      for (int t = 0; t < IN_FLIGHT; t++) begin
        if (retiring_first[t]) begin
          release_head <= head[t];
          release_used <= used[t];
          release_need <= need[t];
        end
      end
    end
  end

  // Count tags in use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tags_in_use <= '0;
    end else begin
      tags_in_use <= tags_in_use + 6'(alloc_valid) - 6'(release_done);
    end
  end

endmodule
