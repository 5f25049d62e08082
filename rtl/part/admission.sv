// Reassembly admission

module admission
  import wrangell_part_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [CHANNELS-1:0] open_channels,
  input  logic                start_valid,
  input  chan_t               start_chan,
  input  logic                finish_valid,
  input  chan_t               finish_chan,
  input  logic [3:0]          finish_chunks,
  input  logic                free_valid,
  input  logic [CHANNELS-1:0] cap_full,
  input  logic [CHANNELS-1:0] view_xoff,

  output logic [CHANNELS-1:0] fc_req_xoff
);

  // Timers count ticks of 64 cycles and run one tick past each limit
  localparam int TICK_CYCLES = 64;
  localparam logic [3:0] EFFECT_TICKS = 4'(XOFF_EFFECT_CYCLES / TICK_CYCLES + 1);
  localparam logic [3:0] IDLE_TICKS = 4'(XON_IDLE_CYCLES / TICK_CYCLES + 1);
  localparam logic [1:0] HOLDOFF = 2'd3;

  // Chunks that a grant adds to the reservations, two packets
  localparam int GRANT_CHUNKS = 2 * MAX_PACKET_CHUNKS;

  logic [5:0]          tick_count_q;
  logic                tick;
  logic [CHANNELS-1:0] pending_q;
  logic [CHANNELS-1:0] may_start_q;
  logic [3:0]          timer_q [CHANNELS];
  logic [6:0]          unsent_q;

  logic [CHANNELS-1:0] xon;
  logic [CHANNELS-1:0] busy;
  logic [CHANNELS-1:0] startable;
  logic [4:0]          reserved_group [8];
  logic [4:0]          committed_group [8];
  logic [4:0]          reserved_group_q [8];
  logic [4:0]          committed_group_q [8];
  logic [7:0]          reserved_total;
  logic [7:0]          committed_total;
  logic [7:0]          reserved_total_q;
  logic [7:0]          committed_total_q;
  logic [3:0]          handed;
  logic signed [11:0]  spare;
  logic [5:0]          spare_q;
  logic [5:0]          keep_need;
  logic                room_q;
  logic                short_q;

  logic [1:0]          holdoff_q;
  chan_t               grant_pointer_q;
  chan_t               reclaim_pointer_q;
  logic [10:0]         lease_count_q;
  logic                act;
  logic                waiting;
  logic                grant;
  logic                reclaim;
  logic                lease_due;
  logic                lease_finish;
  logic                lease_reclaim;
  logic                keep;
  logic [CHANNELS-1:0] started;
  logic [CHANNELS-1:0] finished;
  logic [CHANNELS-1:0] grant_chan;
  logic [CHANNELS-1:0] revoke_chan;
  logic [CHANNELS-1:0] effective;
  logic [CHANNELS-1:0] idle;

  // Tick
  assign tick = tick_count_q == 6'(TICK_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count_q <= '0;
    end else begin
      tick_count_q <= tick_count_q + 6'd1;
    end
  end

  // Chunks not yet handed to the request side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unsent_q <= 7'(CHUNKS);
    end else begin
      unsent_q <= unsent_q + 7'(free_valid) - (finish_valid ? 7'(finish_chunks) : 7'd0);
    end
  end

  // Count reserved packets in two stages
  // An XON channel counts two packets, the one it is on or may start and the one it may start before
  // an XOFF made at that packet's completion takes effect. A channel in XOFF counts its open packet
  // and the packet it may still start.
  assign xon = ~fc_req_xoff;
  assign busy = xon | open_channels;
  assign startable = xon | may_start_q;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      reserved_group[g] = '0;
      committed_group[g] = '0;
      for (int i = 0; i < 8; i++) begin
        reserved_group[g] = reserved_group[g] + 5'(busy[8 * g + i]) + 5'(startable[8 * g + i]);
        committed_group[g] = committed_group[g] + 5'(busy[8 * g + i]) + 5'(xon[8 * g + i]);
      end
    end
  end

  always_comb begin
    reserved_total = '0;
    committed_total = '0;
    for (int g = 0; g < 8; g++) begin
      reserved_total = reserved_total + 8'(reserved_group_q[g]);
      committed_total = committed_total + 8'(committed_group_q[g]);
    end
  end

  always_ff @(posedge clk) begin
    reserved_group_q <= reserved_group;
    committed_group_q <= committed_group;
    reserved_total_q <= reserved_total;
    committed_total_q <= committed_total;
  end

  // Compare with the unsent chunks, less those of the packet finishing now
  assign handed = finish_valid ? finish_chunks : 4'd0;
  assign spare = $signed({5'b00000, unsent_q}) - $signed({8'h00, handed}) - $signed({1'b0, reserved_total_q, 3'b000});

  // Saturate the spare chunks to 0 to 63 for the completions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_q <= '0;
      room_q <= 1'b0;
      short_q <= 1'b0;
    end else begin
      spare_q <= spare < 12'sd0 ? 6'd0 : spare > 12'sd63 ? 6'd63 : spare[5:0];
      room_q <= spare >= $signed(12'(GRANT_CHUNKS));
      short_q <= {4'b0000, unsent_q} < {committed_total_q, 3'b000};
    end
  end

  // Wait for the counts after each change
  assign act = holdoff_q == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff_q <= '0;
    end else if (grant || reclaim) begin
      holdoff_q <= HOLDOFF;
    end else if (!act) begin
      holdoff_q <= holdoff_q - 2'd1;
    end
  end

  // Grant in channel order
  // Hold the pointer on a waiting channel until there is room. Room appears only at tick-aligned
  // times, so a pointer that swept on would lock to the tick phase and pass over the same channels.
  assign waiting = fc_req_xoff[grant_pointer_q] & ~cap_full[grant_pointer_q] & ~view_xoff[grant_pointer_q];
  assign grant = act & room_q & waiting & ~finish_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_pointer_q <= '0;
    end else if (act && (grant || !waiting)) begin
      grant_pointer_q <= grant_pointer_q + 6'd1;
    end
  end

  // Withdraw one XON channel once no grant has come for a lease
  always_ff @(posedge clk) begin
    if (!rst_n || grant || lease_finish || lease_reclaim) begin
      lease_count_q <= '0;
    end else if (!lease_count_q[10]) begin
      lease_count_q <= lease_count_q + 11'd1;
    end
  end

  assign lease_due = (lease_count_q == 11'(LEASE_CYCLES)) & waiting & ~room_q;
  assign lease_finish = lease_due & finish_valid & ~fc_req_xoff[finish_chan];

  // Reclaim idle XON channels in turn while short, or one for the lease
  assign reclaim = act & (short_q | (lease_due & ~lease_finish)) & ~fc_req_xoff[reclaim_pointer_q]
                 & ~open_channels[reclaim_pointer_q];
  assign lease_reclaim = reclaim & lease_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reclaim_pointer_q <= '0;
    end else if (act) begin
      reclaim_pointer_q <= reclaim_pointer_q + 6'd1;
    end
  end

  // Keep XON after a completion only while the next packet is still covered
  // The spare chunks do not yet count this completion, nor a grant still in its holdoff.
  assign keep_need = 6'(finish_chunks) + (act ? 6'd0 : 6'(GRANT_CHUNKS));
  assign keep = spare_q >= keep_need;

  // Per-channel XOFF state
  for (genvar c = 0; c < CHANNELS; c++) begin : g_chan
    assign started[c] = start_valid & (start_chan == 6'(c));
    assign finished[c] = finish_valid & (finish_chan == 6'(c));
    assign grant_chan[c] = grant & (grant_pointer_q == 6'(c));
    assign idle[c] = (timer_q[c] == IDLE_TICKS) & ~open_channels[c];
    assign revoke_chan[c] = ~fc_req_xoff[c] & (cap_full[c] | idle[c] | (reclaim & (reclaim_pointer_q == 6'(c)))
                          | (finished[c] & (~keep | lease_finish | view_xoff[c])));
    assign effective[c] = pending_q[c] & (timer_q[c] == EFFECT_TICKS);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fc_req_xoff[c] <= 1'b1;
        pending_q[c] <= 1'b1;
        may_start_q[c] <= 1'b1;
        timer_q[c] <= '0;
      end else if (grant_chan[c]) begin
        fc_req_xoff[c] <= 1'b0;
        pending_q[c] <= 1'b0;
        may_start_q[c] <= 1'b1;
        timer_q[c] <= '0;
      end else if (revoke_chan[c]) begin
        fc_req_xoff[c] <= 1'b1;
        pending_q[c] <= 1'b1;
        may_start_q[c] <= 1'b1;
        timer_q[c] <= '0;
      end else if (effective[c]) begin
        pending_q[c] <= 1'b0;
        may_start_q[c] <= 1'b0;
        timer_q[c] <= '0;
      end else if (!fc_req_xoff[c] && (open_channels[c] || started[c])) begin
        timer_q[c] <= '0;
      end else begin
        if (fc_req_xoff[c] && started[c]) begin
          may_start_q[c] <= 1'b0;
        end
        if (tick && (!fc_req_xoff[c] || pending_q[c])) begin
          timer_q[c] <= timer_q[c] + 4'd1;
        end
      end
    end
  end

endmodule
