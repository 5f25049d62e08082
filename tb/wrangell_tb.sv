// Wrangell-ILKN top-level testbench

module wrangell_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tb_pkg::*;

  // clocks and resets
  real core_half = 0.5;
  logic phy_refclk = 0;
  logic core_rst_n = 0;
  logic axi_aresetn = 0;

  initial tb_pkg::aclk = 0;

  always #(core_half) phy_refclk = ~phy_refclk;
  always #1.0 tb_pkg::aclk = ~tb_pkg::aclk;

  // cipher links, one per partition
  logic         cipher_clk [4];
  logic         cipher_rst_n [4];
  logic         req_valid [4];
  logic         req_ready [4];
  logic [255:0] req_data [4];
  logic [5:0]   req_tag [4];
  logic         req_last [4];
  logic [4:0]   req_bytes [4];
  logic [15:0]  req_handle [4];
  logic         rsp_valid [4];
  logic         rsp_ready [4];
  logic [255:0] rsp_data [4];
  logic [5:0]   rsp_tag [4];
  logic         rsp_last [4];
  logic [4:0]   rsp_bytes [4];
  logic         rsp_error [4];

  logic [39:0] scan_out;

  wrangell dut (
    .phy_refclk         (phy_refclk),
    .core_rst_n         (core_rst_n),
    .axi_aclk           (tb_pkg::aclk),
    .axi_aresetn        (axi_aresetn),
    .s_axi_awvalid      (tb_pkg::axi_awvalid),
    .s_axi_awready      (tb_pkg::axi_awready),
    .s_axi_awaddr       (tb_pkg::axi_awaddr),
    .s_axi_wvalid       (tb_pkg::axi_wvalid),
    .s_axi_wready       (tb_pkg::axi_wready),
    .s_axi_wdata        (tb_pkg::axi_wdata),
    .s_axi_wstrb        (tb_pkg::axi_wstrb),
    .s_axi_bvalid       (tb_pkg::axi_bvalid),
    .s_axi_bready       (tb_pkg::axi_bready),
    .s_axi_bresp        (tb_pkg::axi_bresp),
    .s_axi_arvalid      (tb_pkg::axi_arvalid),
    .s_axi_arready      (tb_pkg::axi_arready),
    .s_axi_araddr       (tb_pkg::axi_araddr),
    .s_axi_rvalid       (tb_pkg::axi_rvalid),
    .s_axi_rready       (tb_pkg::axi_rready),
    .s_axi_rdata        (tb_pkg::axi_rdata),
    .s_axi_rresp        (tb_pkg::axi_rresp),
    .cipher0_clk        (cipher_clk[0]),
    .cipher0_rst_n      (cipher_rst_n[0]),
    .cipher0_req_valid  (req_valid[0]),
    .cipher0_req_ready  (req_ready[0]),
    .cipher0_req_data   (req_data[0]),
    .cipher0_req_tag    (req_tag[0]),
    .cipher0_req_last   (req_last[0]),
    .cipher0_req_bytes  (req_bytes[0]),
    .cipher0_req_handle (req_handle[0]),
    .cipher0_rsp_valid  (rsp_valid[0]),
    .cipher0_rsp_ready  (rsp_ready[0]),
    .cipher0_rsp_data   (rsp_data[0]),
    .cipher0_rsp_tag    (rsp_tag[0]),
    .cipher0_rsp_last   (rsp_last[0]),
    .cipher0_rsp_bytes  (rsp_bytes[0]),
    .cipher0_rsp_error  (rsp_error[0]),
    .cipher1_clk        (cipher_clk[1]),
    .cipher1_rst_n      (cipher_rst_n[1]),
    .cipher1_req_valid  (req_valid[1]),
    .cipher1_req_ready  (req_ready[1]),
    .cipher1_req_data   (req_data[1]),
    .cipher1_req_tag    (req_tag[1]),
    .cipher1_req_last   (req_last[1]),
    .cipher1_req_bytes  (req_bytes[1]),
    .cipher1_req_handle (req_handle[1]),
    .cipher1_rsp_valid  (rsp_valid[1]),
    .cipher1_rsp_ready  (rsp_ready[1]),
    .cipher1_rsp_data   (rsp_data[1]),
    .cipher1_rsp_tag    (rsp_tag[1]),
    .cipher1_rsp_last   (rsp_last[1]),
    .cipher1_rsp_bytes  (rsp_bytes[1]),
    .cipher1_rsp_error  (rsp_error[1]),
    .cipher2_clk        (cipher_clk[2]),
    .cipher2_rst_n      (cipher_rst_n[2]),
    .cipher2_req_valid  (req_valid[2]),
    .cipher2_req_ready  (req_ready[2]),
    .cipher2_req_data   (req_data[2]),
    .cipher2_req_tag    (req_tag[2]),
    .cipher2_req_last   (req_last[2]),
    .cipher2_req_bytes  (req_bytes[2]),
    .cipher2_req_handle (req_handle[2]),
    .cipher2_rsp_valid  (rsp_valid[2]),
    .cipher2_rsp_ready  (rsp_ready[2]),
    .cipher2_rsp_data   (rsp_data[2]),
    .cipher2_rsp_tag    (rsp_tag[2]),
    .cipher2_rsp_last   (rsp_last[2]),
    .cipher2_rsp_bytes  (rsp_bytes[2]),
    .cipher2_rsp_error  (rsp_error[2]),
    .cipher3_clk        (cipher_clk[3]),
    .cipher3_rst_n      (cipher_rst_n[3]),
    .cipher3_req_valid  (req_valid[3]),
    .cipher3_req_ready  (req_ready[3]),
    .cipher3_req_data   (req_data[3]),
    .cipher3_req_tag    (req_tag[3]),
    .cipher3_req_last   (req_last[3]),
    .cipher3_req_bytes  (req_bytes[3]),
    .cipher3_req_handle (req_handle[3]),
    .cipher3_rsp_valid  (rsp_valid[3]),
    .cipher3_rsp_ready  (rsp_ready[3]),
    .cipher3_rsp_data   (rsp_data[3]),
    .cipher3_rsp_tag    (rsp_tag[3]),
    .cipher3_rsp_last   (rsp_last[3]),
    .cipher3_rsp_bytes  (rsp_bytes[3]),
    .cipher3_rsp_error  (rsp_error[3]),
    .scan_en            (1'b0),
    .scan_in            (40'd0),
    .scan_out           (scan_out)
  );

  for (genvar p = 0; p < 4; p++) begin : g_cipher
    cipher_model u_cipher (
      .clk        (cipher_clk[p]),
      .rst_n      (cipher_rst_n[p]),
      .part       (2'(p)),
      .req_valid  (req_valid[p]),
      .req_ready  (req_ready[p]),
      .req_data   (req_data[p]),
      .req_tag    (req_tag[p]),
      .req_last   (req_last[p]),
      .req_bytes  (req_bytes[p]),
      .req_handle (req_handle[p]),
      .rsp_valid  (rsp_valid[p]),
      .rsp_ready  (rsp_ready[p]),
      .rsp_data   (rsp_data[p]),
      .rsp_tag    (rsp_tag[p]),
      .rsp_last   (rsp_last[p]),
      .rsp_bytes  (rsp_bytes[p]),
      .rsp_error  (rsp_error[p])
    );
  end

  // reset behaviour at the ports
  localparam int CORE_ENTRY_CYCLES = 6;
  localparam int AXI_ENTRY_CYCLES = 4;
  int core_low_cycles = 0;
  int axi_low_cycles = 0;

  always @(posedge phy_refclk) begin
    core_low_cycles = core_rst_n ? 0 : core_low_cycles + 1;
    tb_pkg::tx_reset_check = core_low_cycles > CORE_ENTRY_CYCLES;
    if (core_low_cycles > CORE_ENTRY_CYCLES) begin
      core_reset_taken = 1;
      for (int p = 0; p < 4; p++)
        if (req_valid[p] !== 1'b0 || rsp_ready[p] !== 1'b0 || cipher_rst_n[p] !== 1'b0)
          fail($sformatf("cipher link %0d: valid %b, ready %b, rst_n %b during core reset", p, req_valid[p],
                         rsp_ready[p], cipher_rst_n[p]));
    end
  end

  always @(posedge tb_pkg::aclk) begin
    axi_low_cycles = axi_aresetn ? 0 : axi_low_cycles + 1;
    if (axi_low_cycles > AXI_ENTRY_CYCLES)
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_bvalid !== 1'b0 || axi_arready !== 1'b0
          || axi_rvalid !== 1'b0)
        fail("AXI slave outputs are not low during AXI reset");
  end

  // Check that every cipher link's clock is the core clock.
  always @(posedge phy_refclk)
    for (int p = 0; p < 4; p++)
      if (!core_in_reset && cipher_clk[p] !== 1'b1)
        fail($sformatf("cipher%0d_clk is not high after the rising edge of the core clock", p));

  task automatic cycles(int count);
    repeat (count) @(posedge phy_refclk);
  endtask

  // Report the traffic and the XON channels that our TX calendar grants, every 1,000 cycles.
  localparam int PROGRESS_CYCLES = 1000;

  initial begin
    longint rx_before;
    longint tx_before;
    int xon[4];
    forever begin
      rx_before = rx_payload_bytes;
      tx_before = tx_payload_bytes;
      cycles(PROGRESS_CYCLES);
      xon = '{default: 0};
      for (int c = 0; c < 256; c++)
        if (!dut_xoff[c])
          xon[c / 64]++;
      note($sformatf("RX %0.1f Gb/s, TX %0.1f Gb/s, XON channels %0d/%0d/%0d/%0d, %0d packets queued, %0d open",
                     real'(rx_payload_bytes - rx_before) * 8.0 / (real'(PROGRESS_CYCLES) * period_ns),
                     real'(tx_payload_bytes - tx_before) * 8.0 / (real'(PROGRESS_CYCLES) * period_ns),
                     xon[0], xon[1], xon[2], xon[3], start_q.size(), open_list.size()));
    end
  end

  // XON grant bounds, judged on our TX calendar wherever the specification's conditions hold for a partition.
  // grant_broken is the last cycle in which a condition failed, and grant_capped the last in which a channel of
  // the partition may have been at its pending cap, whose grant may not show on the calendar. A late request
  // shows only REQUEST_CYCLES after its packet's EOP, so a gap is judged that much after it has grown past its
  // bound.
  localparam int GRANT_SCAN_CYCLES = 16;
  localparam int GRANT_GAP_LIMIT = GRANT_GAP_CYCLES + CALENDAR_SPREAD;
  localparam int XON_WAIT_LIMIT = XON_WAIT_CYCLES + CALENDAR_DELAY;
  longint grant_broken[4];
  longint grant_capped[4];
  longint grant_seen[4];
  bit gap_pending[4];
  longint gap_from[4];
  longint gap_found[4];
  int gap_chan[4];
  longint gap_judged[4] = '{default: -1};
  int grant_gaps[4];
  longint longest_gap[4];
  bit wait_reported[256];

  // A channel waits from the later of its XOFF on our calendar, its last packet at the far end and its fall
  // below the pending cap.
  function automatic longint wait_start(int chan);
    longint start;
    start = dut_xoff_cycle[chan];
    if (near_cap_cycle[chan] > start)
      start = near_cap_cycle[chan];
    if (last_activity[chan] > start)
      start = last_activity[chan];
    return start;
  endfunction

  function automatic bit below_cap(int chan);
    int count;
    count = 0;
    foreach (exp_q[chan][i])
      if (exp_q[chan][i].closed && !exp_q[chan][i].delivered)
        count += exp_q[chan][i].must_drop || exp_q[chan][i].may_drop ? PENDING_CAP : 1;
    return count < PENDING_CAP;
  endfunction

  function automatic bit waiting(int chan);
    return dut_xoff[chan] && open_pkt[chan] == null && below_cap(chan);
  endfunction

  function automatic void grant_conditions(int part);
    for (int c = 64 * part; c < 64 * part + 64; c++) begin
      if (core_in_reset || !core_reset_taken || cycle <= tx_lenient_until || sent_xoff[c])
        grant_broken[part] = cycle;
      if (near_cap_cycle[c] > grant_capped[part])
        grant_capped[part] = near_cap_cycle[c];
      if (!below_cap(c))
        grant_capped[part] = cycle;
      if (open_pkt[c] != null)
        if (open_pkt[c].started && cycle - open_pkt[c].sop_cycle > FAR_PACKET_CYCLES)
          grant_broken[part] = cycle;
      foreach (exp_q[c][i])
        if (exp_q[c][i].closed && !exp_q[c][i].requested && !exp_q[c][i].must_drop && !exp_q[c][i].may_drop
            && cycle - exp_q[c][i].close_cycle > REQUEST_CYCLES)
          grant_broken[part] = cycle;
    end
  endfunction

  function automatic void check_grants(int part);
    longint since;
    grant_conditions(part);

    // count the gaps that fell wholly under the conditions
    if (last_grant[part] != grant_seen[part]) begin
      if (grant_seen[part] > 0 && grant_broken[part] < grant_seen[part] - GRANT_GAP_CYCLES
          && grant_capped[part] < grant_seen[part]) begin
        grant_gaps[part]++;
        if (last_grant[part] - grant_seen[part] > longest_gap[part])
          longest_gap[part] = last_grant[part] - grant_seen[part];
      end
      grant_seen[part] = last_grant[part];
    end

    // a gap past its bound with a channel waiting throughout
    since = last_grant[part];
    if (!gap_pending[part] && since != gap_judged[part] && cycle - since > GRANT_GAP_LIMIT
        && grant_broken[part] < since - GRANT_GAP_CYCLES && grant_capped[part] < since)
      for (int c = 64 * part; c < 64 * part + 64; c++)
        if (waiting(c) && wait_start(c) <= since) begin
          gap_pending[part] = 1;
          gap_from[part] = since;
          gap_found[part] = cycle;
          gap_chan[part] = c;
          break;
        end
    if (gap_pending[part] && cycle - gap_found[part] > REQUEST_CYCLES + GRANT_SCAN_CYCLES) begin
      gap_pending[part] = 0;
      gap_judged[part] = gap_from[part];
      if (grant_broken[part] < gap_from[part] - GRANT_GAP_CYCLES && grant_capped[part] < gap_from[part])
        fail($sformatf("partition %0d granted no XON on our TX calendar from cycle %0d for more than %0d cycles while channel %0d waited",
                       part, gap_from[part], GRANT_GAP_LIMIT, gap_chan[part]));
    end

    // the wait of each channel, decided once a late request would have shown
    for (int c = 64 * part; c < 64 * part + 64; c++)
      if (!wait_reported[c] && cycle - wait_start(c) > XON_WAIT_LIMIT + REQUEST_CYCLES && waiting(c)
          && grant_broken[part] < wait_start(c) - GRANT_GAP_CYCLES) begin
        wait_reported[c] = 1;
        fail($sformatf("channel %0d has waited %0d cycles for XON on our TX calendar", c, cycle - wait_start(c)));
      end
  endfunction

  initial
    forever begin
      cycles(GRANT_SCAN_CYCLES);
      for (int p = 0; p < 4; p++)
        check_grants(p);
    end

  // Channels that the far end holds in XOFF. A partition never grants XON to a channel whose own view shows the
  // far end's XOFF, and its view follows the table within HELD_VIEW_CYCLES. Our calendar reaches every slot within
  // one round, so once a held channel reads XOFF a round after that, every later slot of it must read XOFF until
  // the far end's XON leaves. A hold that ends and starts again between two scans starts afresh.
  localparam int HELD_VIEW_CYCLES = 64;
  localparam int HELD_SCAN_CYCLES = 8;
  longint held_from[256];
  longint held_armed[256];
  int held_judged;

  initial
    forever begin
      cycles(HELD_SCAN_CYCLES);
      for (int c = 0; c < 256; c++)
        if (core_in_reset || !sent_xoff[c]) begin
          held_from[c] = 0;
          held_armed[c] = 0;
        end else if (held_from[c] == 0 || xoff_sent_cycle[c] > held_from[c]) begin
          held_from[c] = cycle;
          held_armed[c] = 0;
        end else if (held_armed[c] == 0) begin
          if (dut_xoff[c] && cycle - held_from[c] > HELD_VIEW_CYCLES + CALENDAR_SPREAD) begin
            held_armed[c] = cycle;
            held_judged++;
          end
        end else if (xon_seen_cycle[c] >= held_armed[c]) begin
          fail($sformatf("channel %0d reads XON on our TX calendar in cycle %0d, although the far end has held it in XOFF since cycle %0d",
                         c, xon_seen_cycle[c], xoff_sent_cycle[c]));
          held_from[c] = cycle;
          held_armed[c] = 0;
        end
    end

  task automatic axi_cycles(int count);
    repeat (count) @(posedge tb_pkg::aclk);
  endtask

  // Start both domains and check the slave's fixed registers.
  task automatic bring_up();
    init();
    crc24_self_test();
    core_rst_n = 0;
    axi_aresetn = 0;
    #20.3;
    axi_aresetn = 1;
    core_rst_n = 1;
    core_reset_end();
    cycles(40);
    expect_read(REG_ID, ID_VALUE, RESP_OKAY, "ID");
    expect_read(REG_STATUS, 32'h0, RESP_OKAY, "STATUS after reset");
    note("bring-up done");
  endtask

  // Write handles of a few channels of every partition, each different.
  task automatic set_some_handles(int per_partition);
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < per_partition; i++) begin
        int chan;
        chan = 64 * p + (i * 17) % 64;
        set_handle(chan, 16'h1000 + chan * 7 + seed % 97);
      end
  endtask

  // Keep a packet queued on every channel of the range until the given cycle or until feed_stop is set, as a far
  // end with traffic for all of them would. A channel that admission puts in XON then always has a packet to
  // start. Packets are size to size + spread bytes long, or drawn from the mix with size 0.
  bit feed_stop;

  task automatic feed_until(longint stop, int chan_base, int chan_count, int size, int spread = 0);
    int order[$];
    for (int c = 0; c < chan_count; c++)
      order.push_back(chan_base + c);
    while (cycle < stop && !feed_stop) begin
      bit queued[256];
      foreach (start_q[i])
        queued[start_q[i].chan] = 1;
      for (int i = order.size() - 1; i > 0; i--) begin
        int j;
        int swap;
        j = rand_below(i + 1);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      foreach (order[i])
        if (!queued[order[i]]) begin
          queue_packet(order[i], size > 0 ? size + rand_below(spread + 1) : mix_size());
          start_q[start_q.size() - 1].filler = 1;
        end
      cycles(16);
    end
    withdraw_filler();
  endtask

  // Withdraw the filler that never started.
  function automatic void withdraw_filler();
    for (int i = start_q.size() - 1; i >= 0; i--)
      if (start_q[i].filler)
        start_q.delete(i);
  endfunction

  // Keep a few packets of this feed queued over random channels of the range, which leaves most channels idle,
  // so that admission rotates XON among them.
  task automatic feed_light(longint stop, int low_mark, int chan_base, int chan_count, int size);
    while (cycle < stop && !feed_stop) begin
      int own;
      own = 0;
      foreach (start_q[i])
        if (start_q[i].filler && start_q[i].chan >= chan_base && start_q[i].chan < chan_base + chan_count)
          own++;
      for (; own < low_mark; own++) begin
        queue_packet(chan_base + rand_below(chan_count), size > 0 ? size : mix_size());
        start_q[start_q.size() - 1].filler = 1;
      end
      cycles(16);
    end
    withdraw_filler();
  endtask

  // Wait until every packet that must arrive has arrived, or until nothing moves any more. Packets that the
  // far end still holds count as movement, because admission can take thousands of cycles to reach a channel.
  task automatic drain(int quiet_limit);
    longint last;
    last = cycle;

    // Count the quiet time from the start of the drain at the earliest, because a run may release held traffic
    // just before it, long after the last delivery.
    while (undelivered() > 0 && (cycle - (last_delivery > last ? last_delivery : last) < quiet_limit || start_q.size() > 0)
           && cycle - last < 30000)
      cycles(64);

    // Packets that may be dropped can still be on their way, so wait until every partition is idle as well.
    forever begin
      bit idle;
      partitions_idle(idle);
      if (idle || cycle - (last_delivery > last ? last_delivery : last) >= quiet_limit || cycle - last >= 30000)
        break;
      cycles(64);
    end
    cycles(200);
  endtask

  task automatic partitions_idle(output bit idle);
    logic [31:0] data;
    idle = 1;
    for (int p = 0; p < 4 && idle; p++) begin
      read_reg(part_addr(p, PART_STATUS), data);
      idle = data === PART_STATUS_IDLE;
    end
  endtask

  task automatic expect_reg(input logic [15:0] addr, input longint value, input string what);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== 32'(value))
      fail($sformatf("%s reads %0d, expected %0d", what, data, value));
  endtask

  task automatic expect_drops(input logic [15:0] addr, input int expected, input int space, input string what);
    logic [31:0] data;
    read_reg(addr, data);
    if (int'(data) > expected || int'(data) < expected - space)
      fail($sformatf("%s reads %0d, expected %0d%s", what, data, expected,
                     space > 0 ? $sformatf(" less up to %0d drops for space", space) : ""));
  endtask

  // Compare the counters with what the bench saw since the last core reset.
  bit overruns_allowed;

  task automatic check_counters();
    logic [31:0] data;
    int retries;
    int aborts[4];
    int malformed[4];
    int space[4];
    retries = 0;
    if (!overruns_allowed)
      expect_reg(REG_RX_OVERRUNS, 0, "RX_OVERRUNS");
    expect_reg(REG_TX_BURSTS, tx_bursts_since_reset, "TX_BURSTS");
    for (int p = 0; p < 4; p++) begin
      expect_reg(part_addr(p, PART_CREQ_PACKETS), part_requests[p], $sformatf("CREQ_PACKETS of partition %0d", p));
      expect_reg(part_addr(p, PART_IN_PACKETS), part_requests[p], $sformatf("IN_PACKETS of partition %0d", p));
      expect_reg(part_addr(p, PART_CRSP_RETURNS), part_returns[p], $sformatf("CRSP_RETURNS of partition %0d", p));
      expect_reg(part_addr(p, PART_CRSP_ERRORS), part_cipher_errors[p], $sformatf("CRSP_ERRORS of partition %0d", p));
      expect_reg(part_addr(p, PART_CRSP_TAG_ERRORS), part_tag_errors[p], $sformatf("CRSP_TAG_ERRORS of partition %0d", p));
      expect_reg(part_addr(p, PART_CRSP_LENGTH_ERRORS), part_length_errors[p],
                 $sformatf("CRSP_LENGTH_ERRORS of partition %0d", p));
      expect_reg(part_addr(p, PART_CRSP_TAG_CHANGES), part_tag_changes[p], $sformatf("CRSP_TAG_CHANGES of partition %0d", p));
      expect_reg(part_addr(p, PART_OUT_PACKETS), part_delivered[p], $sformatf("OUT_PACKETS of partition %0d", p));
      expect_reg(part_addr(p, PART_OUT_BURSTS), part_bursts[p], $sformatf("OUT_BURSTS of partition %0d", p));
      read_reg(part_addr(p, PART_IN_SPACE_DROPS), data);
      space[p] = data;
      if (!space_risk_seen[p] && space[p] != 0)
        fail($sformatf("IN_SPACE_DROPS of partition %0d reads %0d, expected 0", p, space[p]));

      // A packet dropped for space first is not counted again when it grows too long or ends in a failed burst.
      expect_drops(part_addr(p, PART_IN_LONG_DROPS), part_long[p], space[p], $sformatf("IN_LONG_DROPS of partition %0d", p));
      expect_drops(part_addr(p, PART_IN_ERROR_DROPS), part_error_drops[p], space[p],
                   $sformatf("IN_ERROR_DROPS of partition %0d", p));
      read_reg(part_addr(p, PART_IN_ABORT_DROPS), data);
      aborts[p] = data;
      read_reg(part_addr(p, PART_IN_MALFORMED), data);
      malformed[p] = data;
      expect_reg(part_addr(p, PART_STATUS), PART_STATUS_IDLE, $sformatf("STATUS of partition %0d after the drain", p));
      read_reg(part_addr(p, PART_CONFIG), data);
      if (data[1:0] != p || data[13:8] < 16 || data[13:8] > 48)
        fail($sformatf("CONFIG of partition %0d reads %h", p, data));
      read_reg(part_addr(p, PART_OUT_RETRIES), data);
      retries += data;
    end
    judge_rx_reference(aborts, malformed, space, overruns_allowed);
    expect_reg(REG_TX_RETRIES, retries, "TX_RETRIES, the sum of the partitions' OUT_RETRIES");
    if (xoff_events == 0) begin
      expect_reg(REG_TX_RETRIES, 0, "TX_RETRIES without XOFF");
      expect_reg(REG_TX_DISCARDS, 0, "TX_DISCARDS without XOFF");
    end
  endtask

  // Print the free chunks of every partition's reassembly buffer.
  task automatic report_free_chunks();
    logic [31:0] status[4];
    for (int p = 0; p < 4; p++)
      read_reg(part_addr(p, PART_STATUS), status[p]);
    note($sformatf("free reassembly chunks %0d/%0d/%0d/%0d", status[0][6:0], status[1][6:0], status[2][6:0],
                   status[3][6:0]));
  endtask

  // Print each partition's drop counters, which only some runs check.
  task automatic report_drops();
    logic [31:0] value[6];
    logic [11:0] offset[6];
    offset = '{PART_IN_PACKETS, PART_IN_ERROR_DROPS, PART_IN_ABORT_DROPS, PART_IN_LONG_DROPS, PART_IN_SPACE_DROPS,
               PART_IN_MALFORMED};
    for (int p = 0; p < 4; p++) begin
      foreach (offset[i])
        read_reg(part_addr(p, offset[i]), value[i]);
      note($sformatf("partition %0d: %0d packets in, dropped for error %0d, abort %0d, length %0d, space %0d, malformed %0d",
                     p, value[0], value[1], value[2], value[3], value[4], value[5]));
    end
    read_reg(REG_TX_DISCARDS, value[0]);
    read_reg(REG_TX_RETRIES, value[1]);
    note($sformatf("merge: %0d bursts discarded, %0d retries", value[0], value[1]));
  endtask

  task automatic finish_run();
    report_drops();
    note("checking the counters");
    check_counters();
    final_checks();
    if (open_xoff_checks > 0)
      note($sformatf("%0d XOFFs of channels with a packet open were judged against the pending cap", open_xoff_checks));
    note($sformatf("XON grant gaps judged per partition %0d/%0d/%0d/%0d, longest %0d/%0d/%0d/%0d cycles", grant_gaps[0],
                   grant_gaps[1], grant_gaps[2], grant_gaps[3], longest_gap[0], longest_gap[1], longest_gap[2],
                   longest_gap[3]));
    if (xoff_events > 0)
      $display("FIGURE xoff_cycles %0d", worst_xoff < 0 ? 0 : worst_xoff);
    $display("FIGURE cycles %0d", cycle);
    note($sformatf("%0d packets delivered, %0d dropped as expected, %0d cipher requests, %0d TX bursts", tx_packets,
                   dropped_packets, cipher_requests, tx_bursts));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Put a slot-0 channel into XOFF or XON at the far end at once.
  task automatic set_far_xoff(int chan, bit xoff);
    fe_xoff[chan] = xoff;
    if (xoff)
      xoff_events++;
    if (chan < 16)
      send_calendar_now();
  endtask

  // Wait for the DUT to open a TX burst of a channel of the range, and return that channel, or -1 after the limit.
  task automatic wait_tx_burst(input int chan_base, input int chan_count, input int limit, output int chan);
    int seen[256];
    chan = -1;
    for (int c = chan_base; c < chan_base + chan_count; c++)
      seen[c] = tx_bursts_of[c];
    for (int i = 0; i < limit && chan < 0; i++) begin
      cycles(1);
      for (int c = chan_base; c < chan_base + chan_count && chan < 0; c++)
        if (tx_bursts_of[c] != seen[c])
          chan = c;
    end
  endtask

  // workload: the 7:4:1 mix over all channels at the full PHY rate
  task automatic run_workload();
    longint rx_start_bytes;
    longint window_start;
    longint window_cycles;
    real rx_gbps;
    real tx_gbps;
    expand_fixed = 32;
    interleave = 1;
    max_open = 4;
    cipher_ready_percent = 95;
    cipher_latency_spread = 100;
    set_some_handles(4);
    note("workload: offering a word group in every cycle");
    fork
      feed_until(cycle + 6000, 0, 256, 0);
      begin
        cycles(2500);
        window_start = cycle;
        rx_start_bytes = rx_payload_bytes;
        tx_window_start = cycle;
        tx_window_end = cycle + 3000;
        cycles(3000);
        window_cycles = cycle - window_start;
        rx_gbps = real'(rx_payload_bytes - rx_start_bytes) * 8.0 / (real'(window_cycles) * period_ns);
      end
    join
    note("workload: traffic stopped, draining");
    drain(3000);
    tx_gbps = tx_busy_cycles > 0 ? real'(tx_busy_bytes) * 8.0 / (real'(tx_busy_cycles) * period_ns) : 0.0;
    note($sformatf("workload: RX over %0d cycles, TX over %0d cycles with bursts waiting", window_cycles,
                   tx_busy_cycles));
    if (tx_busy_cycles < 2000)
      fail($sformatf("TX had bursts waiting in only %0d cycles of the window", tx_busy_cycles));
    $display("FIGURE rx_gbps %0.1f", rx_gbps);
    $display("FIGURE tx_gbps %0.1f", tx_gbps);
  endtask

  // one_partition: the workload's mix on the 64 channels of partition 3 alone
  localparam int LINE_RATE_GBPS = 200;

  task automatic run_one_partition();
    longint load_end;
    longint rx_start_bytes;
    longint window_start;
    longint window_cycles;
    real rx_gbps;
    real tx_gbps;
    expand_fixed = 32;
    interleave = 1;
    max_open = 4;
    cipher_ready_percent = 95;
    cipher_latency_spread = 100;
    set_some_handles(4);

    // Count TX cycles with a quarter of the workload's backlog waiting, its share per partition, because the
    // partition's 16 tags hold only about 6 KB of the mix.
    busy_backlog = 1024;

    // Keep three packets queued on each channel, so that a channel in XON never waits for the next feed.
    note("one_partition: the 7:4:1 mix on channels 192 to 255 at the full PHY rate");
    load_end = cycle + 3000;
    fork
      while (cycle < load_end) begin
        int queued[256];
        foreach (start_q[i])
          queued[start_q[i].chan]++;
        for (int c = 192; c < 256; c++)
          for (; queued[c] < 3; queued[c]++) begin
            queue_packet(c, mix_size());
            start_q[start_q.size() - 1].filler = 1;
          end
        cycles(4);
      end
      begin
        cycles(1000);
        window_start = cycle;
        rx_start_bytes = rx_payload_bytes;
        tx_window_start = cycle;
        tx_window_end = cycle + 2000;
        cycles(2000);
        window_cycles = cycle - window_start;
        rx_gbps = real'(rx_payload_bytes - rx_start_bytes) * 8.0 / (real'(window_cycles) * period_ns);
      end
    join
    withdraw_filler();
    note("one_partition: traffic stopped, draining");
    drain(3000);
    tx_gbps = tx_busy_cycles > 0 ? real'(tx_busy_bytes) * 8.0 / (real'(tx_busy_cycles) * period_ns) : 0.0;
    note($sformatf("one_partition: RX over %0d cycles, TX over %0d cycles with bursts waiting", window_cycles,
                   tx_busy_cycles));
    // Report the rates, which the sign-off's goals judge, as the workload run does
    if (tx_busy_cycles < 2000)
      note($sformatf("one_partition: TX had bursts waiting in only %0d cycles of the window", tx_busy_cycles));
    if (rx_gbps < LINE_RATE_GBPS)
      note($sformatf("one_partition: %0.1f Gb/s on RX, below the line rate", rx_gbps));
    if (tx_gbps < LINE_RATE_GBPS)
      note($sformatf("one_partition: %0.1f Gb/s on TX with bursts waiting, below the line rate", tx_gbps));
    $display("FIGURE rx_one_partition_gbps %0.1f", rx_gbps);
    $display("FIGURE tx_one_partition_gbps %0.1f", tx_gbps);
  endtask

  // xoff: XOFF against bursts at the merge, and one channel held in XOFF for long
  task automatic run_xoff();
    int target;
    int held;
    longint total_start;
    longint total_end;
    longint held_start[64];
    longint held_end[64];
    longint baseline;
    longint during;
    logic [31:0] discards_before;
    logic [31:0] discards_after;
    expand_fixed = 32;
    interleave = 1;
    max_open = 8;
    set_some_handles(2);

    // Load channels 0 to 15, whose calendar slot the far end can send at once, with long packets and the rest of
    // partition 0 with medium ones. Each trial takes whichever of channels 0 to 15 opens a TX burst next.
    note("xoff: loading partition 0");
    fork
      feed_until(cycle + 40000, 0, 16, 2000);
      feed_until(cycle + 40000, 16, 48, 576);
      begin
        cycles(600);
        for (int trial = 0; trial < 18; trial++) begin
          wait_tx_burst(0, 16, 4000, target);
          if (target < 0) begin
            fail("xoff: no TX burst of channels 0 to 15 for 4,000 cycles");
            break;
          end
          cycles(trial % 9);
          set_far_xoff(target, 1);
          cycles(30 + rand_below(10));
          set_far_xoff(target, 0);
          cycles(20);
        end
        note($sformatf("xoff: 18 trials against bursts of channels 0 to 15, worst %0d cycles", worst_xoff));
        feed_stop = 1;
      end
    join
    feed_stop = 0;

    // hold one channel in XOFF while the rest of the partition flows below its TX limit
    drain(2000);
    rate_valid = 12;
    note("xoff: baseline rate of partition 0");
    held = -1;
    fork
      feed_until(cycle + 40000, 0, 64, 576);
      begin
        cycles(600);
        total_start = tx_payload_bytes;
        for (int c = 0; c < 64; c++)
          held_start[c] = chan_tx_bytes[c];
        cycles(1500);
        total_end = tx_payload_bytes;
        for (int c = 0; c < 64; c++)
          held_end[c] = chan_tx_bytes[c];

        // hold a channel that admission has in XON, so that its packets reach the partition
        for (int waited = 0; waited < 4000 && held < 0; waited++) begin
          for (int c = 0; c < 64 && held < 0; c++)
            if (!dut_xoff[c])
              held = c;
          if (held < 0)
            cycles(1);
        end
        if (held < 0) begin
          fail("xoff: no channel of partition 0 in XON for 4,000 cycles");
        end else begin
          baseline = total_end - total_start - (held_end[held] - held_start[held]);
          note($sformatf("xoff: holding channel %0d in XOFF", held));
          fe_xoff[held] = 1;
          xoff_events++;
          for (int i = 0; i < 6; i++)
            queue_packet(held, 1500);
          cycles(1500);

          // Egress starts no burst of the held channel once its own view has long shown the XOFF, so the merge
          // discards nothing in the second half of the hold.
          total_start = tx_payload_bytes - chan_tx_bytes[held];
          read_reg(REG_TX_DISCARDS, discards_before);
          cycles(1500);
          read_reg(REG_TX_DISCARDS, discards_after);
          if (discards_after != discards_before)
            fail($sformatf("the merge discarded %0d bursts while channel %0d had been in XOFF for 1,500 cycles",
                           discards_after - discards_before, held));
          during = tx_payload_bytes - chan_tx_bytes[held] - total_start;
          note($sformatf("xoff: other channels sent %0d bytes in 1,500 cycles before the hold and %0d during it",
                         baseline, during));
          if (real'(during) < 0.8 * real'(baseline))
            fail("the other channels did not keep their rate while one channel was held in XOFF");

          // withdraw the held channel's packets that it could not start
          for (int i = start_q.size() - 1; i >= 0; i--)
            if (start_q[i].chan == held)
              start_q.delete(i);
          fe_xoff[held] = 0;
        end
        feed_stop = 1;
      end
    join
    feed_stop = 0;

    // Turn every channel of two partitions to XOFF after some of their packets have been requested and while
    // more wait for the request side, and let the other two partitions' channels stay XON. The requested packets
    // then hold tags for channels in XOFF, the waiting ones must fit the shared pool, and once every view shows
    // the XOFF the merge must discard nothing. Then half of the held channels are released and fed, so that tags
    // are allocated to XON channels beside tags still held for XOFF ones.
    drain(2000);
    for (int pair = 0; pair < 2; pair++)
      hold_partitions(2 * pair);
    rate_valid = 32;
  endtask

  // The shared pool of the pending buffer (Wrangell-ILKN Specification, section Cipher requests)
  localparam int SHARED_CHUNKS = 27;
  localparam int SHARED_TAGS = 12;
  localparam int HOLD_OWN_REQUESTS = 6;
  localparam int HOLD_WAITING_CHUNKS = 36;
  localparam int HOLD_WINDOW = 1000;

  // Pending chunks that a partition's completed and not yet requested packets will reserve
  function automatic int waiting_reservations(int part);
    int chunks;
    chunks = 0;
    for (int c = 64 * part; c < 64 * part + 64; c++)
      foreach (exp_q[c][i])
        if (exp_q[c][i].closed && !exp_q[c][i].requested && !exp_q[c][i].must_drop && !exp_q[c][i].may_drop)
          chunks += (exp_q[c][i].len + 64 + 255) / 256 > 9 ? 9 : (exp_q[c][i].len + 64 + 255) / 256;
    return chunks;
  endfunction

  function automatic bit far_end_open(int chan_base, int chan_count);
    for (int c = chan_base; c < chan_base + chan_count; c++)
      if (open_pkt[c] != null)
        return 1;
    return 0;
  endfunction

  task automatic hold_partitions(int first);
    logic [31:0] discards_before;
    logic [31:0] discards_after;
    logic [31:0] status;
    int base;
    int latency_min;
    int latency_spread;
    int requests_before[2];
    int own_tags[2];
    int own_chunks[2];
    int pool_tags[2];
    int pool_chunks[2];
    bit pool_failed;
    base = 64 * first;
    latency_min = cipher_latency_min;
    latency_spread = cipher_latency_spread;

    // Offer one 600-byte packet on every channel, with returns 1,500 to 2,000 cycles after the request, so that
    // the packets requested before the XOFF still hold their tags when it comes and return during it.
    note($sformatf("xoff: one 600-byte packet on every channel of partitions %0d and %0d, returns held back", first,
                   first + 1));
    cipher_latency_min = 1500;
    cipher_latency_spread = 500;
    for (int i = 0; i < 2; i++)
      requests_before[i] = part_requests[first + i];
    for (int c = base; c < base + 128; c++) begin
      queue_packet(c, 600);
      start_q[start_q.size() - 1].filler = 1;
    end
    for (int waited = 0; waited < 2000 && (part_requests[first] - requests_before[0] < HOLD_OWN_REQUESTS
                                           || part_requests[first + 1] - requests_before[1] < HOLD_OWN_REQUESTS);
         waited += 16)
      cycles(16);

    // Hold the request side and offer a 1,500-byte packet on every channel, until the completed packets that
    // wait would reserve more than the shared pool holds.
    cipher_hold_part[first] = longint'(1) << 60;
    cipher_hold_part[first + 1] = longint'(1) << 60;
    for (int c = base; c < base + 128; c++) begin
      queue_packet(c, 1500);
      start_q[start_q.size() - 1].filler = 1;
    end
    for (int waited = 0; waited < 1500 && (waiting_reservations(first) < HOLD_WAITING_CHUNKS
                                           || waiting_reservations(first + 1) < HOLD_WAITING_CHUNKS);
         waited += 16)
      cycles(16);
    withdraw_filler();
    for (int waited = 0; waited < 1000 && far_end_open(base, 128); waited += 16)
      cycles(16);

    // Turn all 128 channels to XOFF while the far end sends nothing on them. With the request side held, what
    // the partition holds once every view shows the XOFF was committed before it, or counts against the pool.
    note($sformatf("xoff: every channel of partitions %0d and %0d to XOFF, %0d and %0d packets requested", first,
                   first + 1, part_requests[first] - requests_before[0], part_requests[first + 1] - requests_before[1]));
    for (int c = base; c < base + 128; c++)
      fe_xoff[c] = 1;
    xoff_events++;
    send_calendar_now();
    cipher_latency_min = latency_min;
    cipher_latency_spread = latency_spread;
    cycles(100);
    for (int i = 0; i < 2; i++) begin
      read_reg(part_addr(first + i, PART_STATUS), status);
      own_tags[i] = status[21:16];
      own_chunks[i] = 64 - status[14:8];
      pool_tags[i] = 0;
      pool_chunks[i] = 0;
      note($sformatf("xoff: partition %0d holds %0d tags and %0d pending chunks, and its waiting packets would reserve %0d chunks",
                     first + i, own_tags[i], own_chunks[i], waiting_reservations(first + i)));
    end
    cipher_hold_part[first] = -1;
    cipher_hold_part[first + 1] = -1;

    // The waiting packets are committed while their views show XOFF, so they may add at most SHARED_TAGS tags
    // and SHARED_CHUNKS chunks. Egress must start no burst of the returns, so the merge discards nothing.
    pool_failed = 0;
    cycles(200);
    read_reg(REG_TX_DISCARDS, discards_before);
    for (int step = 0; step < HOLD_WINDOW / 100; step++) begin
      cycles(100);
      for (int i = 0; i < 2; i++) begin
        int tags;
        int chunks;
        read_reg(part_addr(first + i, PART_STATUS), status);
        tags = int'(status[21:16]) - own_tags[i];
        chunks = 64 - int'(status[14:8]) - own_chunks[i];
        if (tags > pool_tags[i])
          pool_tags[i] = tags;
        if (chunks > pool_chunks[i])
          pool_chunks[i] = chunks;
        if ((tags > SHARED_TAGS || chunks > SHARED_CHUNKS) && !pool_failed) begin
          pool_failed = 1;
          fail($sformatf("partition %0d took %0d tags and %0d pending chunks for channels in XOFF, beyond the shared pool of %0d and %0d",
                         first + i, tags, chunks, SHARED_TAGS, SHARED_CHUNKS));
        end
      end
    end
    read_reg(REG_TX_DISCARDS, discards_after);
    note($sformatf("xoff: in XOFF the partitions took up to %0d and %0d tags and %0d and %0d pending chunks more, and the merge discarded %0d bursts",
                   pool_tags[0], pool_tags[1], pool_chunks[0], pool_chunks[1], discards_after - discards_before));
    if (discards_after != discards_before)
      fail($sformatf("the merge discarded %0d bursts while every channel of partitions %0d and %0d had been in XOFF for 300 cycles",
                     discards_after - discards_before, first, first + 1));

    // Release the odd calendar blocks of both partitions and feed them, then hold them again and release the even
    // ones, so that tags held for either half meet allocations of XON channels.
    for (int half = 0; half < 2; half++) begin
      note($sformatf("xoff: releasing the %s calendar blocks", half == 0 ? "odd" : "even"));
      for (int c = base; c < base + 128; c++)
        fe_xoff[c] = (c / 16) % 2 == half;
      send_calendar_now();
      fork
        feed_until(cycle + 1000, base + 16 * (1 - half), 16, 64, 448);
        feed_until(cycle + 1000, base + 16 * (3 - half), 16, 64, 448);
        feed_until(cycle + 1000, base + 16 * (5 - half), 16, 64, 448);
        feed_until(cycle + 1000, base + 16 * (7 - half), 16, 64, 448);
        begin
          // bursts of the blocks held again may meet the new XOFF at the merge
          cycles(half == 0 ? 0 : 300);
          read_reg(REG_TX_DISCARDS, discards_before);
        end
      join
      read_reg(REG_TX_DISCARDS, discards_after);
      if (discards_after != discards_before)
        fail($sformatf("the merge discarded %0d bursts while half of the calendar blocks of partitions %0d and %0d were held in XOFF",
                       discards_after - discards_before, first, first + 1));
    end

    // withdraw the held packets that never started, and drain
    withdraw_filler();
    for (int c = base; c < base + 128; c++)
      fe_xoff[c] = 0;
    send_calendar_now();
    note("xoff: released, draining");
    drain(3000);
  endtask

  // Packets held open before their last burst, on channel 46 and two random channels of every partition
  localparam int HELD_PER_PARTITION = 3;
  localparam int HELD_OPEN_LIMIT = 3000;
  localparam int HELD_IDLE_LIMIT = 2000;

  function automatic string channel_list(int chans[$]);
    string text;
    foreach (chans[i])
      text = {text, i > 0 ? ", " : "", $sformatf("%0d", chans[i])};
    return text;
  endfunction

  function automatic bit held_open(int chan);
    return open_pkt[chan] != null && eop_held(chan, open_pkt[chan].len - open_offset[chan])
           && !(cur_burst && cur_pkt == open_pkt[chan]);
  endfunction

  // Fail an idle control word while the far end holds packets open on chosen channels and sends nothing else.
  // The abort drops every packet open in every partition (Wrangell-ILKN Interface, section Spine protocol), so
  // each partition's IN_ABORT_DROPS must rise by exactly its held packets.
  task automatic abort_held_packets();
    int held[$];
    int missing[$];
    int expected[4];
    logic [31:0] drops_before[4];
    logic [31:0] space_before[4];
    logic [31:0] drops;
    logic [31:0] space;
    longint limit;
    bit all_open;

    // choose the channels
    for (int p = 0; p < 4; p++) begin
      held.push_back(64 * p + 46);
      while (held.size() < HELD_PER_PARTITION * (p + 1)) begin
        int c;
        c = 64 * p + rand_below(64);
        if (!(c inside {held}))
          held.push_back(c);
      end
    end
    for (int p = 0; p < 4; p++)
      read_reg(part_addr(p, PART_IN_SPACE_DROPS), space_before[p]);

    // Drain first, because a packet of a channel held in XOFF would keep its chunks and the room that grants need.
    note("faults: draining before the held packets");
    drain(3000);

    // Hold every other channel in XOFF at the far end, so that admission grants only the chosen ones, and queue a
    // packet of 296 to 2,048 bytes on each of them.
    note($sformatf("faults: every channel in XOFF but %s, which get a packet each that stays open",
                   channel_list(held)));
    for (int c = 0; c < 256; c++)
      fe_xoff[c] = !(c inside {held});
    xoff_events++;
    send_calendar_now();
    foreach (held[i]) begin
      hold_eop_chan[held[i]] = 1;
      queue_packet(held[i], 296 + rand_below(1753));
    end
    max_open = held.size() + 3;

    // wait until every chosen channel has sent all but the last burst of its packet
    limit = cycle + HELD_OPEN_LIMIT;
    all_open = 0;
    while (cycle < limit && !all_open) begin
      cycles(16);
      all_open = 1;
      foreach (held[i])
        all_open &= held_open(held[i]);
    end
    foreach (held[i])
      if (!held_open(held[i]))
        missing.push_back(held[i]);
    if (missing.size() > 0)
      fail($sformatf("faults: channels %s had no packet held open after %0d cycles", channel_list(missing),
                     HELD_OPEN_LIMIT));

    // wait until the far end sends only idle control words
    for (int p = 0; p < 4; p++)
      read_reg(part_addr(p, PART_IN_ABORT_DROPS), drops_before[p]);
    limit = cycle + HELD_IDLE_LIMIT;
    while (cycle < limit && (open_list.size() != held.size() - missing.size() || cur_burst))
      cycles(1);
    if (cycle >= limit)
      fail($sformatf("faults: the far end still sent other packets %0d cycles after the held ones were open",
                     HELD_IDLE_LIMIT));

    // fail the next control word
    expected = '{default: 0};
    foreach (open_list[i])
      expected[open_list[i] / 64]++;
    note($sformatf("faults: FAULT_CW_CRC with %0d/%0d/%0d/%0d packets held open", expected[0], expected[1],
                   expected[2], expected[3]));
    fault_q.push_back(FAULT_CW_CRC);
    cycles(100);
    if (fault_q.size() > 0)
      fail($sformatf("fault %s found no place to go", fault_q[0].name()));
    fault_q.delete();

    // A held packet dropped for space is no longer open, so the count may be lower by those drops.
    for (int p = 0; p < 4; p++) begin
      read_reg(part_addr(p, PART_IN_ABORT_DROPS), drops);
      read_reg(part_addr(p, PART_IN_SPACE_DROPS), space);
      note($sformatf("faults: partition %0d counted %0d aborted packets", p, drops - drops_before[p]));
      if (int'(drops - drops_before[p]) > expected[p]
          || int'(drops - drops_before[p]) < expected[p] - int'(space - space_before[p]))
        fail($sformatf("IN_ABORT_DROPS of partition %0d rose by %0d at an abort with %0d packets held open", p,
                       drops - drops_before[p], expected[p]));
    end

    // release every channel, and let the deframer discard the last bursts of the held packets
    foreach (held[i])
      hold_eop_chan[held[i]] = 0;
    for (int c = 0; c < 256; c++)
      fe_xoff[c] = 0;
    send_calendar_now();
    max_open = 3;
  endtask

  // faults: control-word faults, CRC24 errors and malformed bursts between good traffic
  task automatic run_faults();
    fault_t plan[$];
    int watched;
    expand_fixed = -1;
    interleave = 1;
    max_open = 3;
    cipher_error_every = 29;
    cipher_long_every = 23;
    cipher_change_every = 31;
    cipher_stray_every = 37;
    set_some_handles(2);
    watched = 200;
    fe_xoff[watched] = 1;
    xoff_events++;
    for (int i = 0; i < 3; i++)
      queue_packet(watched, 300);
    fault_cal_chan = watched;
    plan = '{FAULT_DATA_BIT, FAULT_CW_CRC, FAULT_FLIP_CHAN, FAULT_FLIP_SOP, FAULT_FLIP_CAL, FAULT_FRAMING,
             FAULT_LONG_BURST, FAULT_SHORT_BURST, FAULT_EOP_ERROR, FAULT_STRAY, FAULT_DOUBLE_SOP,
             FAULT_EOP_UNDEFINED, FAULT_FLIP_CHAN, FAULT_DATA_BIT, FAULT_LONG_BURST, FAULT_CW_CRC_LATE,
             FAULT_EMPTY_SOP, FAULT_EMPTY_EOP, FAULT_EMPTY_MIDDLE, FAULT_EOP_NO_BURST};

    // Packets of 296 to 700 bytes end in bursts of 5 to 32 data words, which the late CRC24 fault needs.
    fork
      feed_until(cycle + 40000, 0, 256, 296, 404);
      begin
        cycles(300);
        foreach (plan[i]) begin
          note($sformatf("faults: %s", plan[i].name()));
          fault_q.push_back(plan[i]);
          if (plan[i] == FAULT_LONG_BURST || plan[i] == FAULT_SHORT_BURST)
            queue_packet(100 + i, 600);
          cycles(300);
          if (fault_q.size() > 0)
            fail($sformatf("fault %s found no place to go", fault_q[0].name()));
          fault_q.delete();
          if (i == 3)
            queue_too_long(90);
        end

        // Hold the request side of every cluster, so that completed packets wait in reassembly, and abort the
        // open packets meanwhile. The waiting packets are not open and must leave intact.
        note("faults: FAULT_CW_CRC while completed packets wait for the request side");
        cipher_hold_until = cycle + 1700;
        cycles(1000);
        report_free_chunks();
        fault_q.push_back(FAULT_CW_CRC);
        cycles(300);
        if (fault_q.size() > 0)
          fail($sformatf("fault %s found no place to go", fault_q[0].name()));
        fault_q.delete();
        cycles(300);
        report_free_chunks();
        cycles(300);

        // Drop packets over 2,048 bytes while completed packets wait, with no abort after them, so that only the
        // drops return their chunks.
        note("faults: packets over 2,048 bytes while completed packets wait for the request side");
        cipher_hold_until = cycle + 900;
        cycles(300);
        for (int c = 0; c < 256; c++)
          if (!dut_xoff[c])
            queue_too_long(c);
        cycles(700);
        feed_stop = 1;
      end
    join
    feed_stop = 0;
    fe_xoff[watched] = 0;

    // Last, abort packets held open on chosen channels while nothing else is sent.
    abort_held_packets();
    note("faults: draining");
    drain(3000);
    note($sformatf("faults: %0d failed control words, %0d framing errors, %0d packets aborted, %0d cipher errors",
                   bad_control_words + data_bit_faults, framing_errors, aborted_packets, cipher_errors));
    begin
      logic [31:0] crc_errors;
      int failed;
      failed = bad_control_words + data_bit_faults;
      read_reg(REG_RX_CRC_ERRORS, crc_errors);

      // The control word after a framing error may fail too, because the bad word's place in the CRC24 is open.
      if (crc_errors != failed && crc_errors != failed + framing_errors)
        fail($sformatf("RX_CRC_ERRORS reads %0d, expected %0d", crc_errors, failed));
      expect_reg(REG_RX_CTRL_ERRORS, undefined_eop, "RX_CTRL_ERRORS");
      expect_reg(REG_RX_FRAMING_ERRORS, framing_errors, "RX_FRAMING_ERRORS");
      expect_reg(REG_RX_MALFORMED, 2 + burst_errors + empty_bursts + stray_eops,
                 "RX_MALFORMED (two stray data words, long and short bursts, empty bursts, an EOP closing no burst)");
      expect_reg(REG_RX_ABORTS, failed + framing_errors + undefined_eop + empty_bursts, "RX_ABORTS");
    end
  endtask

  // Pulse the core reset asynchronously, 0.3 ns after a clock edge.
  task automatic pulse_core_reset(real width_ns);
    #0.3;
    core_rst_n = 0;
    core_reset_begin();
    #(width_ns);
    core_rst_n = 1;
    core_reset_end();
  endtask

  // Wait for a request word on a link that is not the packet's last, at most 4,000 cycles.
  task automatic wait_request_word(int link);
    for (int waited = 0; waited < 4000 && !(req_valid[link] === 1'b1 && !req_last[link]); waited++)
      cycles(1);
    if (!(req_valid[link] === 1'b1 && !req_last[link]))
      fail($sformatf("no request in progress on link %0d for 4,000 cycles", link));
  endtask

  // reset_core: core resets in mid-request and in mid-return, traffic before and after
  task automatic run_reset_core();
    logic [31:0] data;
    logic [1:0] resp;
    int chan;
    expand_fixed = -1;
    interleave = 1;
    max_open = 4;
    set_some_handles(2);
    chan = 64 * 2 + 5;

    // Hold channel 1 in XOFF at our TX with packets queued, so that it is at its pending cap when the core reset
    // comes. Admission grants it among the first after the reset, and its packets must then arrive.
    set_far_xoff(1, 1);
    for (int i = 0; i < 8; i++)
      queue_packet(1, 576);

    // long reset in mid-request, with the slave answering for the core
    fork
      feed_until(cycle + 40000, 0, 256, 0);
      begin
        cycles(1500);
        note("reset_core: waiting for a request in progress on link 0");
        wait_request_word(0);
        fork
          begin
            handle_write_begin(chan, 16'hbeef);
            axi_write(handle_addr(chan), 32'hbeef, resp);
            if (resp !== RESP_OKAY && resp !== RESP_SLVERR)
              fail($sformatf("handle write in flight at a core reset answered %b", resp));
            handle_pending[chan] = -1;
          end
          begin
            cycles(3);
            #0.3;
            core_rst_n = 0;
            core_reset_begin();
            feed_stop = 1;
            set_far_xoff(1, 0);
          end
        join
      end
    join
    feed_stop = 0;
    note("reset_core: core in reset, checking the slave");
    axi_cycles(AXI_ENTRY_CYCLES);
    expect_read(REG_STATUS, 32'h1, RESP_OKAY, "STATUS in core reset");
    expect_read(REG_ID, ID_VALUE, RESP_OKAY, "ID in core reset");
    expect_read(handle_addr(chan), 0, RESP_SLVERR, "handle read in core reset");
    axi_write(handle_addr(chan + 1), 32'h1234, resp);
    if (resp !== RESP_SLVERR)
      fail($sformatf("handle write in core reset answered %b", resp));
    core_rst_n = 1;
    core_reset_end();
    axi_read(handle_addr(chan), data, resp);
    if (resp !== RESP_SLVERR && !(resp === RESP_OKAY && data === 0))
      fail($sformatf("first access after the core reset answered %b with %h", resp, data));
    cycles(40);
    expect_read(handle_addr(chan), 0, RESP_OKAY, "withdrawn handle write after core reset");
    expect_read(handle_addr(chan + 1), 0, RESP_OKAY, "refused handle write after core reset");
    set_some_handles(1);

    // minimum-width reset in mid-return
    fork
      feed_until(cycle + 40000, 0, 256, 0);
      begin
        cycles(1500);
        note("reset_core: waiting for a return in progress on link 1");
        for (int waited = 0; waited < 4000 && !(rsp_valid[1] === 1'b1 && !rsp_last[1]); waited++)
          cycles(1);
        if (!(rsp_valid[1] === 1'b1 && !rsp_last[1]))
          fail("no return in progress on link 1 for 4,000 cycles");
        pulse_core_reset(8.0);
        axi_read(REG_STATUS, data, resp);
        if (resp !== RESP_OKAY)
          fail($sformatf("STATUS read in the first cycle after the core reset answered %b", resp));
        cycles(2000);
        feed_stop = 1;
      end
    join
    feed_stop = 0;
    set_some_handles(1);
    fork
      feed_until(cycle + 800, 0, 256, 0);
    join
    note("reset_core: draining");
    drain(3000);
  endtask

  // reset_axi: slave resets with accesses in flight while traffic flows
  task automatic run_reset_axi();
    logic [31:0] data;
    logic [1:0] resp;
    logic [1:0] read_resp;
    int chan;
    expand_fixed = -1;
    interleave = 1;
    max_open = 4;
    set_some_handles(2);
    chan = 64 + 33;
    fork
      feed_until(cycle + 3000, 0, 256, 0);
      begin
        cycles(500);
        for (int round = 0; round < 2; round++) begin
          note($sformatf("reset_axi: reset of %0d ns with a write in flight", round == 0 ? 8 : 40));
          fork
            begin
              handle_write_begin(chan, 16'h5a00 + round);
              axi_write(handle_addr(chan), 32'h5a00 + round, resp);
            end
            begin
              axi_cycles(2);
              #0.3;
              axi_aresetn = 0;
              axi_abandon = 1;
              #(round == 0 ? 8.0 : 40.0);
              axi_aresetn = 1;
            end
          join
          axi_abandon = 0;
          axi_idle();

          // read in the first cycle after the reset ends, then settle the handle that was written or not
          expect_read(REG_ID, ID_VALUE, RESP_OKAY, "ID in the first cycle after the AXI reset");
          axi_read(handle_addr(chan), data, resp);
          if (resp !== RESP_OKAY || (data !== handle_of[chan] && data !== 16'h5a00 + round))
            fail($sformatf("handle after the AXI reset reads %h (%b)", data, resp));
          handle_write_end(chan, data == 16'h5a00 + round);
          handle_pending[chan] = -1;
          cycles(300);
        end
        for (int p = 0; p < 4; p++)
          expect_read(handle_addr(64 * p), handle_of[64 * p], RESP_OKAY, "handle kept through the AXI reset");

        // address decode, read-only registers, strobes, and a read with a write in the same cycle
        note("reset_axi: register decode and strobes");
        expect_read(16'h0200, 0, RESP_DECERR, "unmapped top address");
        expect_read(16'h5000, 0, RESP_DECERR, "page above the partitions");
        expect_read(part_addr(2, 12'h300), 0, RESP_OKAY, "unmapped partition address");
        axi_write(part_addr(2, 12'h300), 32'hffff_ffff, resp);
        if (resp !== RESP_OKAY)
          fail($sformatf("write to an unmapped partition address answered %b", resp));
        expect_read(part_addr(2, 12'h300), 0, RESP_OKAY, "unmapped partition address after a write");
        axi_write(REG_RX_ABORTS, 32'h1234_5678, resp);
        if (resp !== RESP_OKAY)
          fail($sformatf("write to a read-only counter answered %b", resp));
        expect_read(REG_RX_ABORTS, 0, RESP_OKAY, "RX_ABORTS after a write");
        for (int p = 0; p < 4; p++) begin
          chan = 64 * p + 7 + 13 * p;
          set_handle(chan, 16'h3c5a);
          handle_write_begin(chan, 16'h3c77);
          axi_write(handle_addr(chan), 32'hffff_9977, resp, 4'b0001);
          handle_write_end(chan, resp === RESP_OKAY);
          expect_read(handle_addr(chan), 32'h3c77, RESP_OKAY, "handle after a write of its low byte");
          handle_write_begin(chan, 16'ha577);
          axi_write(handle_addr(chan), 32'h1234_a5ff, resp, 4'b0010);
          handle_write_end(chan, resp === RESP_OKAY);
          expect_read(handle_addr(chan), 32'ha577, RESP_OKAY, "handle after a write of its high byte");
          axi_write(handle_addr(chan), 32'hffff_ffff, resp, 4'b1100);
          if (resp !== RESP_OKAY)
            fail($sformatf("handle write with strobes 1100 answered %b", resp));
          expect_read(handle_addr(chan), 32'ha577, RESP_OKAY, "handle after a write of bits 31:16 alone");
        end
        chan = 250;
        handle_write_begin(chan, 16'h0ff0);
        fork
          axi_write(handle_addr(chan), 32'h0ff0, resp);
          axi_read(handle_addr(chan), data, read_resp);
        join
        handle_write_end(chan, resp === RESP_OKAY);
        if (read_resp !== RESP_OKAY || data !== 32'h0ff0)
          fail($sformatf("read in the cycle of a write to the same handle gave %h (%b)", data, read_resp));
      end
    join

    // Partition 1 alone takes 1,500-byte packets at the full PHY rate, so that a handle write waits for a free
    // cycle there and can still be running in the core when the slave leaves its reset.
    note("reset_axi: resets of 8 ns at later points of a handle write to a busy partition");
    chan = 64 + 33;
    fork
      feed_until(cycle + 40000, 64, 64, 1500);
      begin
        cycles(300);
        for (int round = 0; round < 8; round++) begin
          fork
            begin
              handle_write_begin(chan, 16'h6b00 + round);
              axi_write(handle_addr(chan), 32'h6b00 + round, resp);
            end
            begin
              axi_cycles(3 + round);
              #0.3;
              axi_aresetn = 0;
              axi_abandon = 1;
              #8.0;
              axi_aresetn = 1;
            end
          join
          axi_abandon = 0;
          axi_idle();

          // read the handle in the first cycle after the reset, which waits for the interrupted write
          axi_read(handle_addr(chan), data, resp);
          if (resp !== RESP_OKAY || (data !== handle_of[chan] && data !== 16'h6b00 + round))
            fail($sformatf("handle read in the first cycle after the AXI reset gave %h (%b)", data, resp));
          handle_write_end(chan, data == 16'h6b00 + round);
          handle_pending[chan] = -1;
          cycles(50);
        end
        feed_stop = 1;
      end
    join
    feed_stop = 0;
    note("reset_axi: draining");
    drain(3000);
    reset_axi_core_busy();
  endtask

  // Hold a handle write in partition 1 behind a spine word in every cycle, from 88-byte packets on one channel at
  // the full PHY rate, reset the slave while the write waits there, and read the handle in the first cycle after
  // the reset. The slave must keep the read from the core side until the write has finished, so the read gives the
  // old or the new value, and a read after the stream the same one.
  localparam int STREAM_PACKETS = 30;

  task automatic reset_axi_core_busy();
    int stream;
    int chan;
    packet first_packet;
    packet last_packet;
    logic [31:0] first;
    logic [31:0] later;
    logic [1:0] resp;
    longint reset_end;
    string order;
    int skip[$];
    expand_fixed = 0;
    interleave = 0;
    max_open = 1;
    rate_valid = 32;
    pick_xon(1, skip, stream);
    if (stream < 0)
      return;
    chan = stream == 64 ? 65 : 64;
    set_handle(chan, 16'h1357);
    note($sformatf("reset_axi: 88-byte packets on channel %0d at the full PHY rate, an AXI reset during a handle write of channel %0d",
                   stream, chan));
    for (int i = 0; i < STREAM_PACKETS; i++) begin
      queue_packet(stream, 88);
      if (i == 0)
        first_packet = start_q[start_q.size() - 1];
      last_packet = start_q[start_q.size() - 1];
    end
    while (!first_packet.started)
      cycles(1);
    cycles(10);
    fork
      begin
        handle_write_begin(chan, 16'h2468);
        axi_write(handle_addr(chan), 32'h2468, resp);
      end
      begin
        wait (axi_awready === 1'b1);
        axi_cycles(4);
        #0.3;
        axi_aresetn = 0;
        axi_abandon = 1;
        #8.0;
        axi_aresetn = 1;
      end
    join
    axi_abandon = 0;
    axi_idle();
    reset_end = cycle;
    axi_read(handle_addr(chan), first, resp);
    order = last_packet.closed ? "after" : "before";
    note($sformatf("reset_axi: the read after the reset answered %0d cycles after it, %s the last packet of the stream closed",
                   cycle - reset_end, order));
    if (resp !== RESP_OKAY || (first !== 32'h1357 && first !== 32'h2468))
      fail($sformatf("handle read in the first cycle after the AXI reset gave %h (%b), expected 1357 or 2468", first, resp));
    withdraw_filler();
    for (int i = start_q.size() - 1; i >= 0; i--)
      if (start_q[i].chan == stream)
        start_q.delete(i);
    while (open_list.size() > 0)
      cycles(1);
    cycles(100);
    axi_read(handle_addr(chan), later, resp);
    if (resp !== RESP_OKAY || later !== first)
      fail($sformatf("handle read after the stream gave %h (%b), but the read in the first cycle after the AXI reset gave %h",
                     later, resp, first));
    handle_write_end(chan, first == 32'h2468);
    handle_pending[chan] = -1;
    drain(3000);
    expand_fixed = -1;
  endtask

  // Check that every channel parked for the shared pool is taken again once the pool has room, also with none of its
  // packets in flight, where only the request side's sweep over the channels can take it. In each round the far end
  // holds all 64 channels of the partition in XOFF, so that every packet needs the pool, and 12 channels and then a
  // quarter of the partition's channels each complete a 64-byte packet behind the held request side. The 12 oldest
  // take the pool's 12 tags and the quarter is parked. The far end then releases the 12, and later every channel,
  // and every packet must be delivered.
  localparam int PARK_ROUNDS = 4;
  localparam int PARK_POOL_CHANNELS = 12;
  localparam int PARK_LIMIT = 8000;

  task automatic send_and_close(int chans[$]);
    packet sent[$];
    bit all_closed;
    foreach (chans[i]) begin
      queue_packet(chans[i], 64);
      sent.push_back(start_q[start_q.size() - 1]);
    end
    all_closed = 0;
    for (int waited = 0; waited < PARK_LIMIT && !all_closed; waited += 16) begin
      cycles(16);
      all_closed = 1;
      foreach (sent[i])
        all_closed &= sent[i].closed;
    end
    if (!all_closed)
      fail($sformatf("park sweep: the packets of channels %s were not all sent in %0d cycles", channel_list(chans),
                     PARK_LIMIT));
  endtask

  task automatic park_sweep(int part);
    int base;
    base = 64 * part;
    max_open = 4;
    for (int round = 0; round < PARK_ROUNDS; round++) begin
      int pool[$];
      int parked[$];
      int missing[$];
      bit all_delivered;
      for (int c = base; c < base + 64; c++)
        if (c % PARK_ROUNDS == round)
          parked.push_back(c);
        else if (pool.size() < PARK_POOL_CHANNELS)
          pool.push_back(c);
      note($sformatf("park sweep: channels %s parked for the pool behind %s", channel_list(parked),
                     channel_list(pool)));

      // hold every channel of the partition
      for (int c = base; c < base + 64; c++)
        fe_xoff[c] = 1;
      xoff_events++;
      send_calendar_now();
      cycles(HELD_VIEW_CYCLES + 16);

      // Complete the packets behind the held request side, the pool's first. The far end sends them whatever our
      // calendar shows, because admission grants no XON to a channel that the far end holds.
      cipher_hold_part[part] = longint'(1) << 60;
      far_end_ignores_xoff = 1;
      send_and_close(pool);
      send_and_close(parked);
      far_end_ignores_xoff = 0;
      cipher_hold_part[part] = -1;
      cycles(400);

      // release the pool's channels, then every channel
      foreach (pool[i])
        fe_xoff[pool[i]] = 0;
      send_calendar_now();
      cycles(1000);
      for (int c = base; c < base + 64; c++)
        fe_xoff[c] = 0;
      send_calendar_now();
      all_delivered = 0;
      for (int waited = 0; waited < PARK_LIMIT && !all_delivered; waited += 16) begin
        cycles(16);
        all_delivered = 1;
        foreach (exp_q[c, i])
          if (c >= base && c < base + 64 && !exp_q[c][i].must_drop && !exp_q[c][i].may_drop)
            all_delivered = 0;
      end
      foreach (exp_q[c, i])
        if (c >= base && c < base + 64 && !exp_q[c][i].must_drop && !exp_q[c][i].may_drop && !(c inside {missing}))
          missing.push_back(c);
      if (missing.size() > 0)
        fail($sformatf("park sweep: channels %s still had packets %0d cycles after their XON", channel_list(missing),
                       PARK_LIMIT));
    end
    note("park sweep: done, draining");
    drain(3000);
  endtask

  // interleave: 1,500-byte packets over all 64 channels of one partition, and same-channel gaps of 1 to 3
  task automatic run_interleave();
    expand_fixed = -1;
    interleave = 1;
    max_open = 64;
    set_some_handles(2);
    note("interleave: 1,500-byte packets round robin over the 64 channels of partition 1");
    for (int c = 0; c < 64; c++)
      queue_packet(64 + c, 1500);
    while (start_q.size() > 0)
      cycles(100);
    drain(3000);

    // Offer 200 to 839-byte packets on every channel of partition 2, so that the far end always has k channels
    // in XON to interleave, whichever admission has granted.
    note("interleave: 32-byte bursts of 1, 2 and 3 channels in turn");
    burst_limit = 32;
    for (int k = 1; k <= 3; k++) begin
      max_open = k;
      feed_until(cycle + 400, 128, 64, 200, 639);
    end
    note("interleave: 64-byte bursts of 2 channels");
    burst_limit = 64;
    max_open = 2;
    feed_until(cycle + 400, 192, 64, 700, 63);
    while (open_list.size() > 0)
      cycles(50);
    burst_limit = 256;
    drain(3000);
  endtask

  // Hold one channel of every calendar slot in XOFF at the far end, at another position in each slot, so that every
  // bit of the calendar field carries a channel that must read XOFF in every control word, the idle words that pad
  // short bursts included. The hold starts before the first grant after the reset, so these channels never hold
  // XON, carry no packet and have no burst to discard, and the run still expects no discard.
  int probe_chans[$];

  task automatic hold_calendar_probes();
    probe_chans.delete();
    for (int slot = 0; slot < 16; slot++)
      probe_chans.push_back(16 * slot + (7 * slot + 5) % 16);
    foreach (probe_chans[i])
      fe_xoff[probe_chans[i]] = 1;
    for (int waited = 0; waited < 100; waited++) begin
      bit all_sent;
      all_sent = 1;
      foreach (probe_chans[i])
        all_sent &= sent_xoff[probe_chans[i]];
      if (all_sent)
        break;
      cycles(1);
    end
    foreach (probe_chans[i])
      if (!sent_xoff[probe_chans[i]] || xon_seen_cycle[probe_chans[i]] != 0)
        fail($sformatf("short: the far end's XOFF of channel %0d did not leave before its first XON", probe_chans[i]));
    note($sformatf("short: the far end holds channels %s in XOFF", channel_list(probe_chans)));
  endtask

  // short: 65-byte packets back to back at the line rate, then short packets on one partition
  task automatic run_short();
    longint start_bytes;
    longint start_cycle;
    logic [31:0] overruns;
    expand_fixed = 0;
    interleave = 0;
    max_open = 1;
    rate_valid = 25;
    set_some_handles(1);
    note("short: 65-byte packets back to back at 25 of 32 word groups");
    feed_until(cycle + 2500, 0, 256, 65);
    drain(3000);
    rate_valid = 32;
    expand_fixed = -1;
    note("short: 88-byte packets on partition 2 at the full PHY rate");
    start_bytes = rx_payload_bytes;
    start_cycle = cycle;
    feed_until(cycle + 2500, 128, 64, 88);
    note($sformatf("short: partition 2 took %0.1f Gb/s of 88-byte packets",
                   real'(rx_payload_bytes - start_bytes) * 8.0 / (real'(cycle - start_cycle) * period_ns)));
    drain(3000);

    // 40-byte packets need 1.33 spine words a cycle at the full PHY rate, which overruns the deframer's queue.
    // Packets that start in that window may be lost, and those after it must arrive.
    note("short: 40-byte packets back to back at the full PHY rate");
    overruns_allowed = 1;
    may_drop_why = "started while the deframer's queue overran";
    may_drop_until = longint'(1) << 60;
    feed_until(cycle + 400, 0, 256, 40);
    may_drop_until = cycle + 32;
    drain(3000);
    read_reg(REG_RX_OVERRUNS, overruns);
    note($sformatf("short: %0d word groups lost spine words", overruns));
    if (overruns == 0)
      fail("40-byte packets at the full PHY rate overran nothing");
    rate_valid = 25;
    note("short: 88-byte packets at 25 of 32 word groups after the overrun");
    feed_until(cycle + 500, 0, 256, 88);
    drain(3000);

    // Packets that fit one spine word and one request word, at half the PHY rate, where each takes a spine cycle
    // for at most two PHY slots.
    rate_valid = 16;
    note("short: packets of 8 to 32 bytes at 16 of 32 word groups");
    feed_until(cycle + 1000, 0, 256, 8, 24);
    drain(3000);
  endtask

  // short_return: returns whose last burst has 1 to 32 bytes, which the framer must pad to BurstShort
  task automatic run_short_return();
    expand_fixed = -1;
    return_short = 32;
    interleave = 0;
    max_open = 1;
    rate_valid = 16;
    set_some_handles(1);
    note("short_return: packets of 8 to 40 bytes returned as 1 to 32 bytes, over all channels");
    feed_until(cycle + 1200, 0, 256, 8, 32);
    note("short_return: packets of 256 to 300 bytes returned as 257 to 288 bytes");
    feed_until(cycle + 800, 0, 256, 256, 44);
    drain(3000);
    note($sformatf("short_return: %0d TX burst control words checked against BurstShort", burst_short_checks));
    return_short = 0;
    rate_valid = 32;
  endtask

  // admission: 2,048-byte packets opening on every channel of an empty partition
  task automatic run_admission();
    expand_fixed = -1;
    interleave = 1;
    max_open = 64;
    set_some_handles(1);
    note("admission: 2,048-byte packets interleaved over 64 channels of partition 3");
    for (int c = 0; c < 64; c++)
      queue_packet(192 + c, 2048);
    for (int c = 0; c < 32; c++)
      queue_packet(192 + c, 2048);
    fork
      fill_with_drops(0);
    join_none
    while (start_q.size() > 0)
      cycles(100);
    wait (fill_done);
    drain(4000);
    hold_pending_chunk(2, 4);
    hold_pending_chunk(0, 6);
    drop_sweep(1);
  endtask

  // Check that a drop returns every chunk of its packet, with either packet parity, low or high in the buffer. With
  // the request side held, completed 256-byte packets fill the lowest chunks in steps, and at each step one channel
  // sends two packets over 2,048 bytes in turn, which take the next 8 chunks with the channel's two parities. After
  // each drop the free count must be back where the completed packets put it, before any abort or later drop could
  // return a chunk that the drop kept.
  localparam int SWEEP_STEPS = 6;
  localparam int SWEEP_STEP_PACKETS = 6;
  localparam int REASM_CHUNKS = 64;

  task automatic wait_closed(packet p, int limit, string what);
    for (int waited = 0; waited < limit && !p.closed; waited++)
      cycles(1);
    if (!p.closed)
      fail($sformatf("drop sweep: %s, packet %0d of channel %0d, was not sent in %0d cycles", what, p.id, p.chan,
                     limit));
  endtask

  task automatic expect_free_chunks(int part, int expected, string what);
    logic [31:0] status;
    cycles(40);
    read_reg(part_addr(part, PART_STATUS), status);
    if (int'(status[6:0]) != expected)
      fail($sformatf("drop sweep: partition %0d has %0d reassembly chunks free %s, not %0d", part, status[6:0], what,
                     expected));
  endtask

  task automatic drop_sweep(int part);
    int filled;
    int chan;
    bit saved_interleave;
    int saved_max_open;
    packet p;
    note($sformatf("admission: partition %0d holds its requests, drops over 2,048 bytes above 0 to %0d waiting packets",
                   part, SWEEP_STEP_PACKETS * (SWEEP_STEPS - 1)));
    saved_interleave = interleave;
    saved_max_open = max_open;
    interleave = 0;
    max_open = 1;
    cipher_hold_part[part] = longint'(1) << 60;
    filled = 0;
    for (int step = 0; step < SWEEP_STEPS; step++) begin

      // fill the next chunks with completed packets
      if (step > 0)
        for (int i = 0; i < SWEEP_STEP_PACKETS; i++) begin
          start_one(part, '{}, 256, p);
          if (p == null)
            return;
          wait_closed(p, 2000, "a 256-byte packet");
          filled++;
        end
      expect_free_chunks(part, REASM_CHUNKS - filled, $sformatf("with %0d completed packets waiting", filled));

      // drop two packets of one channel on top of them
      pick_xon(part, '{}, chan);
      if (chan < 0)
        return;
      for (int n = 0; n < 2; n++) begin
        for (int waited = 0; waited < 8000 && (dut_xoff[chan] || fe_xoff[chan]); waited++)
          cycles(1);
        queue_too_long(chan);
        p = start_q[0];
        wait_closed(p, 8000, "a packet over 2,048 bytes");
        expect_free_chunks(part, REASM_CHUNKS - filled, $sformatf("after drop %0d of channel %0d above %0d waiting packets",
                                                             n + 1, chan, filled));
      end
    end
    cipher_hold_part[part] = -1;
    interleave = saved_interleave;
    max_open = saved_max_open;
    note("admission: drop sweep done, draining");
    drain(3000);
  endtask

  // Wait for a channel of the partition that admission has in XON and the far end does not hold, other than those
  // given.
  task automatic pick_xon(input int part, input int skip[$], output int chan);
    chan = -1;
    for (int waited = 0; waited < 8000 && chan < 0; waited++) begin
      for (int c = 64 * part; c < 64 * part + 64 && chan < 0; c++)
        if (!dut_xoff[c] && !fe_xoff[c] && !(c inside {skip}))
          chan = c;
      if (chan < 0)
        cycles(1);
    end
    if (chan < 0)
      fail($sformatf("no channel of partition %0d in XON for 8,000 cycles", part));
  endtask

  task automatic wait_returns(int part, int count);
    for (int waited = 0; waited < 8000 && part_returns[part] < count; waited++)
      cycles(1);
    if (part_returns[part] < count)
      fail($sformatf("cluster %0d returned %0d packets, not %0d, in 8,000 cycles", part, part_returns[part], count));
    cycles(40);
  endtask

  // Start one packet on a channel in XON. A channel can lose XON before the far end starts the packet, which then
  // goes to another channel.
  task automatic start_one(input int part, input int skip[$], input int len, output packet p);
    int chan;
    p = null;
    for (int attempt = 0; attempt < 20 && p == null; attempt++) begin
      pick_xon(part, skip, chan);
      if (chan < 0)
        return;
      p = make_packet(chan, len);
      start_q.push_back(p);
      for (int waited = 0; waited < 200 && !p.started; waited++)
        cycles(1);
      if (!p.started) begin
        foreach (start_q[i])
          if (start_q[i] == p) begin
            start_q.delete(i);
            break;
          end
        p = null;
      end
    end
    if (p == null)
      fail($sformatf("no packet of partition %0d started in 20 attempts", part));
  endtask

  // Send one packet and wait until it has left and its chunks have been walked.
  task automatic send_one(int part, int skip[$], int len);
    packet p;
    start_one(part, skip, len, p);
    if (p == null)
      return;
    for (int waited = 0; waited < 4000 && !p.delivered; waited++)
      cycles(1);
    if (!p.delivered)
      fail($sformatf("packet %0d of channel %0d was not delivered in 4,000 cycles", p.id, p.chan));
    cycles(40);
  endtask

  // Fill an idle partition's pending buffer from chunk 0 with held returns, and let short returns come and go beside
  // them. The allocator takes the lowest free chunk of each parity in turn, so held returns of 9 chunks take chunks 0
  // to 9 x longs - 1. A return of 2 chunks then takes the next two and links them, every later return of one chunk in
  // the first ends its walk on that link, and a return held in XOFF takes the second. No later return may be given a
  // chunk that a held return still occupies. Each long packet is held only once it has been requested, so that it
  // takes its channel's own place rather than the shared pool. With four long packets the walks end next to chunk 37,
  // and six fill the buffer up to chunk 53, the last odd chunk that the held returns take.
  localparam int PENDING_CHUNKS = 64;
  localparam int LONG_RETURN_CHUNKS = 9;

  task automatic hold_pending_chunk(int part, int longs);
    int held[$];
    packet p;
    int returns;
    logic [31:0] status;
    note($sformatf("admission: partition %0d's pending buffer held up to chunk %0d while short returns pass", part,
                   LONG_RETURN_CHUNKS * longs - 1));
    expand_fixed = 64;
    interleave = 0;
    max_open = 1;
    returns = part_returns[part];

    // check that the whole pending buffer is free, so that the chunks are taken from 0
    read_reg(part_addr(part, PART_STATUS), status);
    if (status[14:8] != 7'(PENDING_CHUNKS) || status[21:16] != 0)
      fail($sformatf("partition %0d has %0d pending chunks free and %0d tags in use before the held returns, not 64 and 0",
                     part, status[14:8], status[21:16]));

    for (int i = 0; i <= longs; i++) begin
      if (i == longs) begin
        wait_returns(part, returns + longs);
        read_reg(part_addr(part, PART_STATUS), status);
        if (status[14:8] != 7'(PENDING_CHUNKS - LONG_RETURN_CHUNKS * longs))
          fail($sformatf("partition %0d has %0d pending chunks free with %0d returns of 9 chunks held, not %0d", part,
                         status[14:8], longs, PENDING_CHUNKS - LONG_RETURN_CHUNKS * longs));
        send_one(part, held, 300);
        send_one(part, held, 100);
      end
      start_one(part, held, i < longs ? 2048 : 100, p);
      if (p == null)
        return;
      held.push_back(p.chan);
      for (int waited = 0; waited < 2000 && i < longs && !p.requested; waited++)
        cycles(1);
      set_far_xoff(p.chan, 1);
    end
    wait_returns(part, returns + longs + 3);
    send_one(part, held, 100);
    send_one(part, held, 100);
    foreach (held[i])
      set_far_xoff(held[i], 0);
    note("admission: held returns released, draining");
    drain(3000);
    expand_fixed = -1;
  endtask

  // Hold a partition's request side so that completed 256-byte packets fill its reassembly buffer from the lowest
  // chunks, and once about 28 chunks are in use offer a packet over 2,048 bytes on each channel, at most one per
  // channel. These take the next chunks and are dropped with them, and no abort follows in this run, so that only
  // the drops can return those chunks before the drain.
  bit fill_done;

  task automatic fill_with_drops(int part);
    logic [31:0] status;
    bit long_sent[64];
    int base;
    base = 64 * part;
    note($sformatf("admission: partition %0d holds its requests while 256-byte packets fill it", part));
    cipher_hold_part[part] = longint'(1) << 60;
    status = 64;
    for (int waited = 0; waited < 3000 && status[6:0] > 36; waited += 16) begin
      for (int c = base; c < base + 64; c++)
        if (!queued_on(c)) begin
          queue_packet(c, 256);
          start_q[start_q.size() - 1].filler = 1;
        end
      cycles(16);
      if (waited % 64 == 0)
        read_reg(part_addr(part, PART_STATUS), status);
    end
    note($sformatf("admission: %0d chunks free in partition %0d, offering packets over 2,048 bytes", status[6:0], part));
    withdraw_filler();
    for (longint stop = cycle + 1500; cycle < stop;) begin
      for (int c = 0; c < 64; c++)
        if (!long_sent[c] && !dut_xoff[base + c] && !queued_on(base + c)) begin
          queue_too_long(base + c);
          long_sent[c] = 1;
        end
      cycles(16);
    end
    cipher_hold_part[part] = -1;
    fill_done = 1;
  endtask

  function automatic bit queued_on(int chan);
    foreach (start_q[i])
      if (start_q[i].chan == chan)
        return 1;
    return 0;
  endfunction

  // replay: XON that follows an XOFF before the channel's next burst reaches the merge
  task automatic run_replay();
    int target;
    logic [31:0] retries;
    expand_fixed = -1;
    interleave = 1;
    max_open = 6;
    set_some_handles(2);

    // Packets of one to four bursts on channels 0 to 15, whose calendar slot the far end can send at once, and
    // light traffic on the others. Each trial takes whichever of channels 0 to 15 opens a TX burst next, so that
    // the pulse meets that channel's next burst at the merge.
    note("replay: packets of one to four bursts on channels 0 to 15 with short XOFF pulses");
    fork
      feed_until(cycle + 40000, 0, 16, 300, 700);
      feed_light(cycle + 40000, 16, 16, 240, 0);
      begin
        cycles(500);
        for (int trial = 0; trial < 16; trial++) begin
          wait_tx_burst(0, 16, 4000, target);
          if (target < 0) begin
            fail("replay: no TX burst of channels 0 to 15 for 4,000 cycles");
            break;
          end
          cycles(trial % 5);
          set_far_xoff(target, 1);
          cycles(1 + trial % 8);
          set_far_xoff(target, 0);
          cycles(60);
        end
        feed_stop = 1;
      end
    join
    feed_stop = 0;
    drain(3000);
    read_reg(REG_TX_RETRIES, retries);
    if (retries == 0)
      fail("no XOFF pulse met a burst at the merge, so nothing was replayed");
    sweep_calendar_lanes();
    replay_behind();
    hold_odd_blocks();
  endtask

  // Hold the odd calendar blocks of every partition at the far end while nothing is sent, long enough for each
  // partition's grant pointer to pass all its other channels several times. Admission must skip every held
  // channel, which the calendar check of held channels judges.
  localparam int ODD_HOLD_CYCLES = 4000;

  task automatic hold_odd_blocks();
    int judged;
    note("replay: the far end holds the odd calendar blocks of every partition in XOFF with nothing to send");
    judged = held_judged;
    for (int c = 0; c < 256; c++)
      if ((c / 16) % 2 == 1)
        fe_xoff[c] = 1;
    xoff_events++;
    cycles(ODD_HOLD_CYCLES);
    for (int c = 0; c < 256; c++)
      fe_xoff[c] = 0;
    note($sformatf("replay: %0d of the 128 held channels judged on our TX calendar", held_judged - judged));
    if (held_judged - judged < 128)
      fail($sformatf("replay: only %0d of the 128 held channels were judged on our TX calendar", held_judged - judged));
    cycles(400);
  endtask

  // Pulse the XOFF of a channel of partition 2 for one calendar round while its packet's bursts wait at the merge
  // behind the other partitions' bursts. Egress then has the next burst issued before the retry reaches it, so
  // the merge must discard that burst too, although XON has returned, and the channel must still leave in order
  // (Wrangell-ILKN Interface, section Egress and merge protocol). RX stops for each pulse, so that every RX word
  // is a control word and the channel's calendar slot comes round every 4 cycles.
  localparam int BEHIND_TRIALS = 12;

  task automatic replay_behind();
    int chan;
    int trial;
    int behind;
    logic [31:0] discards[2];
    logic [31:0] retries[2];
    expand_fixed = 32;
    interleave = 1;
    max_open = 4;
    note("replay: 2,048-byte packets on every channel, XOFF pulses on partition 2 behind the other partitions");
    fork
      feed_until(cycle + 40000, 0, 256, 2048);
    join_none
    cycles(1000);
    read_reg(REG_TX_DISCARDS, discards[0]);
    read_reg(REG_TX_RETRIES, retries[0]);
    behind = 0;
    trial = 0;
    for (int attempt = 0; attempt < 100 && trial < BEHIND_TRIALS; attempt++) begin
      longint opened;
      longint xoff_left;
      longint xon_left;
      int offset;
      wait_tx_burst(128, 64, 2000, chan);
      if (chan < 0) begin
        fail("replay: no TX burst of partition 2 for 2,000 cycles");
        break;
      end
      if (tx_burst_offset[chan] > 1024 || fe_xoff[chan] || sent_xoff[chan])
        continue;
      opened = tx_burst_cycle[chan];
      offset = tx_burst_offset[chan];

      // raise the XOFF once RX is idle, and the XON as soon as the XOFF has left
      rx_enable = 0;
      cycles(10 + trial % 16);
      fe_xoff[chan] = 1;
      xoff_events++;
      for (int waited = 0; waited < 40 && !sent_xoff[chan]; waited++)
        cycles(1);
      xoff_left = xoff_sent_cycle[chan];
      fe_xoff[chan] = 0;
      for (int waited = 0; waited < 40 && sent_xoff[chan]; waited++)
        cycles(1);
      xon_left = cycle;
      rx_enable = 1;
      if (sent_xoff[chan] || xoff_left < opened) begin
        fail($sformatf("replay: the XOFF pulse of channel %0d did not leave RX within 40 cycles", chan));
        break;
      end

      // count the bursts that the merge discarded without a retry of their own
      cycles(150);
      read_reg(REG_TX_DISCARDS, discards[1]);
      read_reg(REG_TX_RETRIES, retries[1]);
      note($sformatf("replay: channel %0d, XOFF %0d cycles after its burst at byte %0d opened on TX, XON %0d cycles later, %0d bursts discarded, %0d retries",
                     chan, xoff_left - opened, offset, xon_left - xoff_left,
                     discards[1] - discards[0], retries[1] - retries[0]));
      if (discards[1] - discards[0] > retries[1] - retries[0])
        behind++;
      discards[0] = discards[1];
      retries[0] = retries[1];
      trial++;
    end
    feed_stop = 1;
    cycles(16);
    feed_stop = 0;
    note($sformatf("replay: %0d of %0d pulses on partition 2 discarded a later burst behind their retry", behind, trial));
    if (trial < BEHIND_TRIALS)
      fail($sformatf("replay: only %0d of %0d pulses found a burst of partition 2 to aim at", trial, BEHIND_TRIALS));
    if (behind == 0)
      fail("replay: no XOFF pulse on partition 2 discarded a later burst behind its retry");
    drain(3000);
    expand_fixed = -1;
  endtask

  // Bring the calendar slot of every block into each of the four lanes of a word group, with every channel in XON
  // at the far end, and send one 32-byte packet on every channel in each position, all of which must leave while
  // the slots stay in their lanes. A burst of four data words keeps each slot in its lane, and an 8-byte packet
  // moves every slot on by one lane. The far end sends these packets whatever our calendar shows, because
  // admission grants only a few channels at a time, and each takes one chunk of a buffer of 64.
  localparam int LANE_LIMIT = 3000;

  task automatic sweep_calendar_lanes();
    packet sent[$];
    int missing;
    expand_fixed = 0;
    interleave = 0;
    max_open = 1;
    rate_valid = 32;
    far_end_ignores_xoff = 1;
    for (int shift = 0; shift < 4; shift++) begin
      queue_packet(shift, 8);
      while (start_q.size() > 0 || open_list.size() > 0)
        cycles(1);
      cycles(20);
      note($sformatf("replay: one 32-byte packet on every channel, calendar slots moved on by %0d lanes", shift + 1));
      sent.delete();
      for (int i = 0; i < 256; i++) begin
        queue_packet(64 * (i % 4) + i / 4, 32);
        sent.push_back(start_q[start_q.size() - 1]);
      end
      for (int waited = 0; waited < LANE_LIMIT && sent.size() > 0; waited++) begin
        cycles(1);
        while (sent.size() > 0 && sent[0].delivered)
          void'(sent.pop_front());
      end
      missing = 0;
      foreach (sent[i])
        if (!sent[i].delivered) begin
          missing++;
          if (missing <= 4)
            fail($sformatf("packet %0d of channel %0d was not sent in %0d cycles with every channel in XON",
                           sent[i].id, sent[i].chan, LANE_LIMIT));
        end
      if (missing > 4)
        fail($sformatf("%0d packets in all were not sent", missing));
    end
    far_end_ignores_xoff = 0;
    drain(3000);
    expand_fixed = -1;
  endtask

  // Returned packets of channels that the far end holds in XOFF keep their tags, in partitions 0 and 3 at once,
  // while the other channels of each partition are allocated tags beside them. The partition checks its own view
  // at the start of every burst, and that view follows the table within 16 cycles (Wrangell-ILKN Specification,
  // sections Egress and Flow control), so the merge must discard nothing while the XOFF stands.
  localparam int TAG_HOLD_CHANNELS = 12;
  localparam int TAG_HOLD_LIMIT = 2000;
  localparam int TAG_HOLD_SETTLE = 100;
  localparam int TAG_HOLD_RETURNS = 300;
  localparam int TAG_HOLD_FEED = 1000;

  task automatic hold_tags(int round);
    int parts[2] = '{0, 3};
    packet held[$];
    logic [31:0] status;
    logic [31:0] discards_before;
    logic [31:0] discards_after;
    int tags[2];
    int missing;
    longint limit;

    // Give one short packet to each of the first 12 channels of each partition, with the request side held. The
    // other 4 tags stay free for the channels fed beside them.
    note($sformatf("tag hold %0d: one 64-byte packet on channels 0 to %0d of partitions 0 and 3, requests held", round,
                   TAG_HOLD_CHANNELS - 1));
    expand_fixed = 0;
    interleave = 0;
    max_open = 1;
    foreach (parts[i])
      cipher_hold_part[parts[i]] = longint'(1) << 60;
    far_end_ignores_xoff = 1;
    foreach (parts[i])
      for (int c = 64 * parts[i]; c < 64 * parts[i] + TAG_HOLD_CHANNELS; c++) begin
        queue_packet(c, 64);
        held.push_back(start_q[start_q.size() - 1]);
      end
    limit = cycle + TAG_HOLD_LIMIT;
    missing = held.size();
    while (cycle < limit && missing > 0) begin
      cycles(16);
      missing = 0;
      foreach (held[i])
        missing += !held[i].closed;
    end
    far_end_ignores_xoff = 0;
    if (missing > 0)
      fail($sformatf("tag hold %0d: %0d of the %0d packets did not reach the partitions in %0d cycles", round, missing,
                     held.size(), TAG_HOLD_LIMIT));

    // Turn both partitions to XOFF. Nothing of them has been requested, so from the time every view shows the
    // XOFF, no burst of theirs may meet it at the merge.
    foreach (parts[i])
      for (int c = 64 * parts[i]; c < 64 * parts[i] + 64; c++)
        fe_xoff[c] = 1;
    xoff_events++;
    send_calendar_now();
    cycles(TAG_HOLD_SETTLE);
    read_reg(REG_TX_DISCARDS, discards_before);
    foreach (parts[i])
      cipher_hold_part[parts[i]] = -1;

    // let the packets be committed and returned in XOFF
    cycles(TAG_HOLD_RETURNS);
    foreach (parts[i]) begin
      read_reg(part_addr(parts[i], PART_STATUS), status);
      tags[i] = status[21:16];
    end
    note($sformatf("tag hold %0d: partitions 0 and 3 hold %0d and %0d tags in XOFF", round, tags[0], tags[1]));

    // release blocks 1 to 3 and feed them, so that their packets are allocated tags while block 0 stays held
    foreach (parts[i])
      for (int c = 64 * parts[i] + 16; c < 64 * parts[i] + 64; c++)
        fe_xoff[c] = 0;
    send_calendar_now();
    fork
      feed_until(cycle + TAG_HOLD_FEED, 16, 48, 64);
      feed_until(cycle + TAG_HOLD_FEED, 208, 48, 64);
    join
    read_reg(REG_TX_DISCARDS, discards_after);
    if (discards_after != discards_before)
      fail($sformatf("tag hold %0d: the merge discarded %0d bursts while channels 0 to %0d of partitions 0 and 3 had been in XOFF for %0d cycles and more",
                     round, discards_after - discards_before, TAG_HOLD_CHANNELS - 1, TAG_HOLD_SETTLE));

    // release block 0 and drain
    foreach (parts[i])
      for (int c = 64 * parts[i]; c < 64 * parts[i] + 16; c++)
        fe_xoff[c] = 0;
    send_calendar_now();
    drain(3000);
    expand_fixed = -1;
  endtask

  // A channel with an open packet keeps XON until its own completion, whatever the far end's XOFF and the
  // completions of other channels (Wrangell-ILKN Specification, section Admission). The far end holds every other
  // channel of the partition in XOFF, so that admission grants the two channels of the case.
  localparam int OPEN_HOLD_LIMIT = 3000;
  localparam int OPEN_HOLD_SETTLE = 40;
  localparam int OPEN_HOLD_WATCH = 300;

  task automatic keep_open_channel(int chan, int other);
    int part;
    packet held;
    packet closing;
    longint limit;
    part = chan / 64;
    note($sformatf("open hold: channel %0d keeps a packet open while channel %0d completes one", chan, other));
    interleave = 1;
    max_open = 2;
    for (int c = 64 * part; c < 64 * part + 64; c++)
      fe_xoff[c] = !(c inside {chan, other});
    xoff_events++;
    send_calendar_now();

    // wait for both grants, then open the packet and hold its last burst
    limit = cycle + OPEN_HOLD_LIMIT;
    while (cycle < limit && (dut_xoff[chan] || dut_xoff[other]))
      cycles(1);
    if (dut_xoff[chan] || dut_xoff[other])
      fail($sformatf("open hold: channels %0d and %0d were not both granted XON in %0d cycles", chan, other,
                     OPEN_HOLD_LIMIT));
    hold_eop_chan[chan] = 1;
    queue_packet(chan, 1024);
    held = start_q[start_q.size() - 1];
    while (cycle < limit && !held_open(chan))
      cycles(1);
    if (!held_open(chan))
      fail($sformatf("open hold: channel %0d had no packet held open in %0d cycles", chan, OPEN_HOLD_LIMIT));

    // turn the open channel to XOFF at the far end, then complete a packet of the other one
    fe_xoff[chan] = 1;
    xoff_events++;
    send_calendar_now();
    cycles(OPEN_HOLD_SETTLE);
    queue_packet(other, 64);
    closing = start_q[start_q.size() - 1];
    while (cycle < limit && !closing.closed)
      cycles(1);
    if (!closing.closed)
      fail($sformatf("open hold: the packet of channel %0d did not complete in %0d cycles", other, OPEN_HOLD_LIMIT));
    for (int i = 0; i < OPEN_HOLD_WATCH; i++) begin
      cycles(1);
      if (dut_xoff[chan] && open_pkt[chan] == held) begin
        fail($sformatf("open hold: channel %0d was put in XOFF with packet %0d open, after channel %0d completed a packet",
                       chan, held.id, other));
        break;
      end
    end

    // let the packet end, release the partition and drain
    hold_eop_chan[chan] = 0;
    for (int c = 64 * part; c < 64 * part + 64; c++)
      fe_xoff[c] = 0;
    send_calendar_now();
    drain(3000);
    max_open = 3;
  endtask

  // Run an open hold on every channel of a partition, four channels at a time. The far end holds the rest of the
  // partition in XOFF, so that admission grants only the four, opens a 1,024-byte packet on each and holds back its
  // last burst, and then holds the four in XOFF as well. Each must keep XON while its packet stays open.
  localparam int OPEN_SWEEP_GROUP = 4;

  task automatic open_hold_sweep(int part);
    int base;
    base = 64 * part;
    note($sformatf("open sweep: every channel of partition %0d keeps a packet open, %0d at a time", part,
                   OPEN_SWEEP_GROUP));
    interleave = 1;
    max_open = OPEN_SWEEP_GROUP;
    for (int first = base; first < base + 64; first += OPEN_SWEEP_GROUP) begin
      int group[$];
      packet held[$];
      longint limit;
      bit waiting;
      for (int c = first; c < first + OPEN_SWEEP_GROUP; c++)
        group.push_back(c);

      // Open a packet on each as soon as admission grants it, and hold back its last burst. An open packet keeps
      // its channel in XON, so the four need not be granted at once.
      for (int c = base; c < base + 64; c++)
        fe_xoff[c] = !(c inside {group});
      xoff_events++;
      send_calendar_now();
      foreach (group[i]) begin
        hold_eop_chan[group[i]] = 1;
        queue_packet(group[i], 1024);
        held.push_back(start_q[start_q.size() - 1]);
      end
      limit = cycle + OPEN_HOLD_LIMIT;
      waiting = 1;
      while (cycle < limit && waiting) begin
        cycles(1);
        waiting = 0;
        foreach (group[i])
          waiting |= !held_open(group[i]);
      end
      if (waiting)
        fail($sformatf("open sweep: channels %s did not all hold a packet open in %0d cycles", channel_list(group),
                       OPEN_HOLD_LIMIT));

      // hold the group in XOFF at the far end, and watch our calendar
      foreach (group[i])
        fe_xoff[group[i]] = 1;
      send_calendar_now();
      cycles(OPEN_HOLD_SETTLE);
      for (int t = 0; t < OPEN_HOLD_WATCH && !waiting; t++) begin
        cycles(1);
        foreach (group[i])
          if (dut_xoff[group[i]] && open_pkt[group[i]] == held[i] && !waiting) begin
            fail($sformatf("open sweep: channel %0d was put in XOFF with packet %0d open and below its cap", group[i],
                           held[i].id));
            waiting = 1;
          end
      end

      // let the packets end and leave
      foreach (group[i])
        hold_eop_chan[group[i]] = 0;
      for (int c = base; c < base + 64; c++)
        fe_xoff[c] = 0;
      send_calendar_now();
      waiting = 1;
      limit = cycle + OPEN_HOLD_LIMIT;
      while (cycle < limit && waiting) begin
        cycles(16);
        waiting = 0;
        foreach (held[i])
          waiting |= !held[i].delivered;
      end
      if (waiting)
        fail($sformatf("open sweep: the packets of channels %s were not delivered in %0d cycles", channel_list(group),
                       OPEN_HOLD_LIMIT));
    end
    note("open sweep: done, draining");
    drain(3000);
    max_open = 3;
  endtask

  // two_xoff: two channels of partition 1 held in XOFF at once with 2,048-byte packets while the others flow
  localparam int TWO_XOFF_WINDOW = 1000;

  function automatic int long_in_flight(int chan);
    int count;
    count = 0;
    foreach (exp_q[chan][i])
      if (exp_q[chan][i].requested && !exp_q[chan][i].delivered && exp_q[chan][i].len == 2048)
        count++;
    return count;
  endfunction

  // Count the packets of partition 1's other channels that have newly waited longer than REQUEST_CYCLES for their
  // request on their channel's own place, that is since their EOP or the delivery of their channel's packet
  // before them, whichever is later, with none of their channel's packets between request and TX.
  function automatic int late_requests(int held[$], longint since, ref bit late_seen[int], ref longint longest);
    int late;
    late = 0;
    for (int c = 64; c < 128; c++) begin
      bit busy;
      if (c == held[0] || c == held[1])
        continue;
      busy = 0;
      foreach (exp_q[c][i])
        if (exp_q[c][i].requested && !exp_q[c][i].delivered)
          busy = 1;
      if (busy)
        continue;
      foreach (exp_q[c][i])
        if (exp_q[c][i].closed && !exp_q[c][i].requested && !exp_q[c][i].must_drop && !exp_q[c][i].may_drop) begin
          packet p;
          longint start;
          p = exp_q[c][i];
          start = p.close_cycle > chan_delivery[c] ? p.close_cycle : chan_delivery[c];
          if (p.close_cycle >= since) begin
            if (cycle - start > longest)
              longest = cycle - start;
            if (cycle - start > REQUEST_CYCLES && !late_seen.exists(p.id)) begin
              late_seen[p.id] = 1;
              late++;
              note($sformatf("two_xoff: packet %0d of channel %0d has waited %0d cycles for its request on its own place",
                             p.id, c, cycle - start));
            end
          end
          break;
        end
    end
    return late;
  endfunction

  function automatic bit other_partitions_busy();
    for (int c = 0; c < 256; c++)
      if (c / 64 != 1)
        foreach (exp_q[c][i])
          if (!exp_q[c][i].delivered && !exp_q[c][i].must_drop && !exp_q[c][i].may_drop)
            return 1;
    return 0;
  endfunction

  task automatic run_two_xoff();
    int held[$];
    longint chan_start[64];
    longint baseline;
    longint during;
    longint hold_start;
    longint longest;
    int late;
    bit late_seen[int];
    expand_fixed = 32;
    interleave = 1;
    max_open = 4;
    rate_valid = 12;
    set_some_handles(2);

    // baseline of the partition's TX, per channel
    note("two_xoff: 576-byte packets on partition 1 at 12 of 32 word groups");
    fork
      feed_until(cycle + 400 + TWO_XOFF_WINDOW, 64, 64, 576);
      begin
        cycles(400);
        for (int c = 0; c < 64; c++)
          chan_start[c] = chan_tx_bytes[64 + c];
        cycles(TWO_XOFF_WINDOW);
        for (int c = 0; c < 64; c++)
          chan_start[c] = chan_tx_bytes[64 + c] - chan_start[c];
      end
    join

    // Hold two channels in turn, each from a fresh XON grant with the RX link to itself, so that it adds packets
    // in flight until its pending cap, a barrier or the end of its turn stops it. The far end may start packets
    // until 64 cycles after our calendar shows the channel's XOFF, so the other partitions first fill TX, which
    // stretches our calendar round and lets a held channel start four packets in one turn.
    rate_valid = 32;
    fork
      feed_until(cycle + 1200, 0, 64, 2048);
      feed_until(cycle + 1200, 128, 128, 2048);
    join
    hold_start = cycle;
    for (int i = 0; i < 2; i++) begin
      int count;
      longint changed;
      held.push_back(-1);
      for (int waited = 0; waited < 4000 && held[i] < 0; waited++) begin
        for (int c = 64; c < 128 && held[i] < 0; c++)
          if (!dut_xoff[c] && !fe_xoff[c] && cycle - xon_cycle[c] < 100)
            held[i] = c;
        if (held[i] < 0)
          cycles(1);
      end
      if (held[i] < 0) begin
        fail("two_xoff: partition 1 granted no XON for 4,000 cycles");
        return;
      end
      fe_xoff[held[i]] = 1;
      xoff_events++;
      for (int n = 0; n < 6; n++)
        queue_packet(held[i], 2048);
      note($sformatf("two_xoff: holding channel %0d in XOFF with six 2,048-byte packets", held[i]));
      count = 0;
      changed = cycle;
      for (int waited = 0; waited < 2000 && count < PENDING_CAP && cycle - changed < 400; waited += 16) begin
        cycles(16);
        if (long_in_flight(held[i]) != count) begin
          count = long_in_flight(held[i]);
          changed = cycle;
        end
      end
    end
    note($sformatf("two_xoff: %0d and %0d of their 2,048-byte packets between request and TX",
                   long_in_flight(held[0]), long_in_flight(held[1])));

    // Let the other partitions' packets leave before the partition's rate is measured again.
    for (int waited = 0; waited < 3000 && other_partitions_busy(); waited += 16)
      cycles(16);

    // Every other channel must keep its own place, so that a packet with none of its channel's packets in flight
    // reaches the request side within REQUEST_CYCLES. Their rate is only reported, because held channels may
    // leave every other channel just its own place.
    rate_valid = 12;
    baseline = 0;
    for (int c = 0; c < 64; c++)
      if (64 + c != held[0] && 64 + c != held[1])
        baseline += chan_start[c];
    late = 0;
    longest = 0;
    fork
      feed_until(cycle + 400 + TWO_XOFF_WINDOW, 64, 64, 576);
      for (int phase = 0; phase < 2; phase++) begin
        if (phase == 1)
          for (int c = 0; c < 64; c++)
            chan_start[c] = chan_tx_bytes[64 + c];
        for (longint stop = cycle + (phase == 0 ? 400 : TWO_XOFF_WINDOW); cycle < stop;) begin
          cycles(16);
          late += late_requests(held, hold_start, late_seen, longest);
        end
        during = 0;
        for (int c = 0; c < 64; c++)
          if (64 + c != held[0] && 64 + c != held[1])
            during += chan_tx_bytes[64 + c] - chan_start[c];
      end
    join

    // Keep the hold until the last packet of the window has had its time for a request.
    for (longint stop = cycle + REQUEST_CYCLES; cycle < stop;) begin
      cycles(16);
      late += late_requests(held, hold_start, late_seen, longest);
    end
    note($sformatf("two_xoff: other channels sent %0d bytes in %0d cycles before the hold and %0d during it, a packet waited up to %0d cycles for its request",
                   baseline, TWO_XOFF_WINDOW, during, longest));
    if (late > 0)
      fail($sformatf("two_xoff: %0d packets of other channels waited more than %0d cycles for their request on their own place",
                     late, REQUEST_CYCLES));
    if (during == 0)
      fail("two_xoff: the other channels sent nothing while two channels were held in XOFF");

    // Release the held channels and withdraw their packets that never started.
    for (int i = start_q.size() - 1; i >= 0; i--)
      if (start_q[i].chan == held[0] || start_q[i].chan == held[1])
        start_q.delete(i);
    foreach (held[i])
      fe_xoff[held[i]] = 0;
    rate_valid = 32;
    note("two_xoff: released, draining");
    drain(3000);

    // Then one channel alone keeps its pending cap of packets in flight.
    one_channel_alone();
  endtask

  // Keep three packets queued on each of the channels until the given cycle.
  task automatic keep_busy(int chans[$], longint stop, int size = 2048);
    while (cycle < stop) begin
      foreach (chans[i]) begin
        int queued;
        queued = 0;
        foreach (start_q[j])
          if (start_q[j].chan == chans[i])
            queued++;
        for (; queued < 3; queued++) begin
          queue_packet(chans[i], size);
          start_q[start_q.size() - 1].filler = 1;
        end
      end
      cycles(8);
    end
  endtask

  // One channel of partition 1 alone with 2,048-byte packets, after two_xoff
  localparam int ONE_CHANNEL = 70;
  localparam int ONE_CHANNEL_WINDOW = 3000;

  function automatic bit completed_waiting(int chan);
    foreach (exp_q[chan][i])
      if (exp_q[chan][i].closed && !exp_q[chan][i].requested && cycle - exp_q[chan][i].close_cycle > PACE_SEEN_CYCLES)
        return 1;
    return 0;
  endfunction

  task automatic one_channel_alone();
    logic [31:0] status;
    longint window_start;
    longint start_bytes;
    longint delivered_at;
    int latency_min;
    int latency_spread;
    int intervals;
    int short_intervals;
    int polls;
    int full_polls;
    bit judging;
    bit full_seen;
    real gbps;
    expand_fixed = 32;
    interleave = 0;
    max_open = 1;
    latency_min = cipher_latency_min;
    latency_spread = cipher_latency_spread;
    set_some_handles(1);

    // The far end holds the other channels of the partition in XOFF, so admission holds them back and the one
    // channel loses XON only at its pending cap. Returns come at the cluster's longest latency.
    note($sformatf("two_xoff: 2,048-byte packets on channel %0d alone, the rest of partition 1 held in XOFF",
                   ONE_CHANNEL));
    cipher_latency_min = latency_min + latency_spread;
    cipher_latency_spread = 0;
    for (int c = 64; c < 128; c++)
      if (c != ONE_CHANNEL)
        fe_xoff[c] = 1;
    xoff_events++;
    fork
      keep_busy('{ONE_CHANNEL}, cycle + 1000 + ONE_CHANNEL_WINDOW);
      begin
        cycles(1000);
        window_start = cycle;
        start_bytes = chan_tx_bytes[ONE_CHANNEL];
        polls = 0;
        full_polls = 0;
        intervals = 0;
        short_intervals = 0;
        judging = 0;
        full_seen = 0;
        delivered_at = chan_delivery[ONE_CHANNEL];

        // When a delivery finds the channel at its cap with a completed packet waiting, the next packet takes
        // the place of the one acked, so STATUS must show PENDING_CAP tags in use again before the next
        // delivery. A tag is returned a few cycles after the cap count drops, so five can show.
        while (cycle < window_start + ONE_CHANNEL_WINDOW) begin
          read_reg(part_addr(1, PART_STATUS), status);
          polls++;
          if (status[21:16] >= PENDING_CAP) begin
            full_polls++;
            full_seen = 1;
          end
          if (chan_delivery[ONE_CHANNEL] != delivered_at) begin
            delivered_at = chan_delivery[ONE_CHANNEL];
            if (judging) begin
              intervals++;
              if (!full_seen) begin
                short_intervals++;
                note($sformatf("two_xoff: channel %0d stayed below %0d packets in flight between two deliveries",
                               ONE_CHANNEL, PENDING_CAP));
              end
            end
            judging = status[21:16] >= PENDING_CAP && completed_waiting(ONE_CHANNEL);
            full_seen = 0;
          end
        end
        gbps = real'(chan_tx_bytes[ONE_CHANNEL] - start_bytes) * 8.0 / (real'(cycle - window_start) * period_ns);
      end
    join
    withdraw_filler();
    cipher_latency_min = latency_min;
    cipher_latency_spread = latency_spread;
    note($sformatf("two_xoff: %0d of %0d reads of STATUS showed %0d tags in use, %0d intervals between deliveries judged",
                   full_polls, polls, PENDING_CAP, intervals));
    if (intervals == 0)
      fail("two_xoff: no delivery found the channel at its cap with a packet waiting, so the depth was not judged");
    if (short_intervals > 0)
      fail($sformatf("two_xoff: in %0d of %0d intervals the channel did not reach %0d packets in flight again",
                     short_intervals, intervals, PENDING_CAP));
    $display("FIGURE one_channel_gbps %0.1f", gbps);
    for (int c = 64; c < 128; c++)
      fe_xoff[c] = 0;
    drain(3000);
  endtask

  // xon_wait: three channels of partition 2 keep XON while a fourth waits for it
  localparam int XON_WAIT_PHASE = 9800;
  localparam int XON_KEPT_CYCLES = 800;
  localparam int XON_BUSY_BYTES = 768;
  localparam int GRACE_CYCLES = 330;

  // Whether an XOFF of the partition's may not yet be effective, which keeps a packet reserved for its channel.
  // The effect comes at most 320 cycles after the decision, which our calendar shows at least 9 cycles later.
  function automatic bit grace_possible(int part);
    for (int c = 64 * part; c < 64 * part + 64; c++)
      if (dut_xoff[c] && cycle - dut_xoff_cycle[c] < GRACE_CYCLES)
        return 1;
    return 0;
  endfunction

  function automatic longint oldest_open(int part);
    longint oldest;
    oldest = cycle;
    for (int c = 64 * part; c < 64 * part + 64; c++)
      if (open_pkt[c] != null)
        if (open_pkt[c].started && open_pkt[c].sop_cycle < oldest)
          oldest = open_pkt[c].sop_cycle;
    return oldest;
  endfunction

  task automatic run_xon_wait();
    int busy[$];
    int skip[$];
    int plug_chan;
    int waiter;
    int last;
    int gaps_before;
    int lost;
    int latency_spread;
    longint fresh_after;
    longint phase_start;
    longint give_up;
    longint granted;
    longint kept;
    packet plug;
    packet waiting_packet;
    expand_fixed = 0;
    interleave = 1;
    max_open = 3;
    rate_valid = 26;
    cipher_ready_percent = 98;
    latency_spread = cipher_latency_spread;
    cipher_latency_spread = 0;
    set_some_handles(1);

    // Idle until the grant bound applies from the busy channels' grants on.
    note("xon_wait: partition 2 idle");
    cycles(GRANT_GAP_CYCLES);

    // Pace link 2 so that the request side keeps part of a packet handed on, and start with a 512-byte packet
    // that it keeps. Three XON channels then reserve 48 chunks, and a fourth grant would need all 64.
    cipher_pace[2] = 1;
    pace_tail = 16;
    eop_spacing = 64;
    pick_xon(2, skip, plug_chan);
    if (plug_chan < 0)
      return;
    queue_packet(plug_chan, 512);
    plug = start_q[start_q.size() - 1];
    while (!plug.closed || cycle - plug.close_cycle < PACE_SEEN_CYCLES)
      cycles(1);
    note($sformatf("xon_wait: a 512-byte packet of channel %0d kept by the request side", plug_chan));

    // Make busy the first three channels granted from then on, each with 768-byte packets. A busy channel keeps
    // XON at a completion only while no other channel reserves a packet, so no packet ends while an XOFF of the
    // partition may not yet be effective, and packets end at least 64 cycles apart, so that the request side
    // keeps up. The waiting channel is the first in XOFF after the third grant, where the grant pointer stands.
    fresh_after = cycle;
    phase_start = -1;
    give_up = cycle + 6000;
    waiter = -1;
    waiting_packet = null;
    granted = -1;
    kept = -1;
    lost = -1;
    while (phase_start < 0 ? cycle < give_up
           : cycle < phase_start + XON_WAIT_PHASE && !(waiting_packet.delivered && grant_gaps[2] > gaps_before)) begin
      if (phase_start < 0) begin
        hold_eop = grace_possible(2) && cycle - oldest_open(2) < 300;
        for (int i = busy.size() - 1; i >= 0; i--)
          if (dut_xoff[busy[i]]) begin
            note($sformatf("xon_wait: busy channel %0d lost XON", busy[i]));
            for (int j = start_q.size() - 1; j >= 0; j--)
              if (start_q[j].chan == busy[i] && start_q[j].filler)
                start_q.delete(j);
            busy.delete(i);
          end
        for (int c = 128; c < 192; c++)
          if (!dut_xoff[c] && xon_cycle[c] > fresh_after && busy.size() < 3 && !(c inside {busy}))
            busy.push_back(c);
        if (busy.size() == 3 && !grace_possible(2)) begin
          hold_eop = 0;
          phase_start = cycle;
          last = busy[0];
          for (int c = 128; c < 192; c++)
            if (!dut_xoff[c] && xon_cycle[c] > xon_cycle[last])
              last = c;
          for (int i = 1; i < 64 && waiter < 0; i++)
            if (dut_xoff[128 + (last - 128 + i) % 64])
              waiter = 128 + (last - 128 + i) % 64;
          note($sformatf("xon_wait: channels %0d, %0d and %0d busy, channel %0d waits for XON", busy[0], busy[1],
                         busy[2], waiter));
          queue_packet(waiter, 576);
          waiting_packet = start_q[start_q.size() - 1];
          gaps_before = grant_gaps[2];
        end
      end else begin
        if (!dut_xoff[waiter] && granted < 0)
          granted = cycle;
        foreach (busy[i])
          if (dut_xoff[busy[i]] && kept < 0) begin
            kept = cycle;
            lost = busy[i];
          end

        // start again if a busy channel lost XON before any lease could act
        if (kept >= 0 && kept - phase_start < XON_KEPT_CYCLES && granted < 0) begin
          note($sformatf("xon_wait: busy channel %0d lost XON %0d cycles into the phase, starting again", lost,
                         kept - phase_start));
          phase_start = -1;
          kept = -1;
          foreach (start_q[j])
            if (start_q[j] == waiting_packet) begin
              start_q.delete(j);
              break;
            end
          waiter = -1;
        end
      end
      keep_busy(busy, cycle + 8, XON_BUSY_BYTES);
    end
    hold_eop = 0;
    eop_spacing = 0;
    withdraw_filler();
    cipher_pace[2] = 0;
    cipher_latency_spread = latency_spread;
    rate_valid = 32;
    if (phase_start < 0) begin
      fail("xon_wait: partition 2 did not keep three busy channels in XON");
      drain(3000);
      return;
    end
    if (kept < 0)
      note($sformatf("xon_wait: the busy channels held XON for all %0d cycles", cycle - phase_start));
    else
      note($sformatf("xon_wait: the busy channels held XON for %0d cycles, until channel %0d lost it",
                     kept - phase_start, lost));
    if (kept >= 0 && kept - phase_start < XON_KEPT_CYCLES)
      fail($sformatf("xon_wait: busy channel %0d lost XON %0d cycles after the third was granted, before a lease could act",
                     lost, kept - phase_start));
    if (granted >= 0)
      note($sformatf("xon_wait: channel %0d was granted XON %0d cycles after the third busy channel", waiter,
                     granted - phase_start));
    else
      note($sformatf("xon_wait: channel %0d was not granted XON in %0d cycles", waiter, cycle - phase_start));
    if (grant_gaps[2] == gaps_before && !gap_pending[2] && gap_judged[2] < phase_start)
      fail("xon_wait: no grant gap of partition 2 was judged while the busy channels ran");
    note($sformatf("xon_wait: partition 2 has had %0d grant gaps judged, the longest %0d cycles", grant_gaps[2],
                   longest_gap[2]));
    drain(3000);
  endtask

  // Raise a channel's XOFF in the last word slot of the RX group of the given cycle. RX must be idle, so that
  // every word is a control word: a Reset Calendar placed a few words earlier brings the channel's calendar slot
  // to that word.
  task automatic xoff_at(int chan, longint group_cycle);
    int slot;
    int first;
    slot = chan / 16;
    first = (3 - slot % 4 + 4) % 4;
    force_word_slot = first;
    force_cycle = group_cycle - (first + slot) / 4;
    force_control = 1;
    xoff_due_chan = chan;
    xoff_due_cycle = group_cycle;
  endtask

  // xoff_worst: the worst case of the XOFF bound, built from the port timing of TX bursts
  localparam int XOFF_TABLE_CYCLES = 19;

  localparam int XOFF_TRIALS = 30;

  task automatic run_xoff_worst();
    int worst;
    int worst_passed;
    int latest_gap;
    int trial;
    expand_fixed = 32;
    interleave = 1;
    max_open = 4;
    set_some_handles(1);

    // Returns of 2,080 bytes need more TX than their packets take on RX, so every partition fills its buffers
    // and keeps 256-byte bursts waiting at the merge, which keeps the framer's backlog at its limit.
    note("xoff_worst: 2,048-byte packets on all channels at the full PHY rate");
    feed_until(cycle + 1500, 0, 256, 2048);

    // Each trial takes a TX burst of any channel with more full bursts of its packet to come, and sends the
    // channel's XOFF a swept delay after the burst opened on TX, so that it reaches the merge around the start of
    // the channel's next burst. RX pauses for the last 14 cycles before it, so that every RX word is a control
    // word whose calendar slot the far end can place, and the far end keeps feeding the buffers otherwise.
    fork
      feed_until(cycle + 40000, 0, 256, 2048);
    join_none
    worst = -1;
    worst_passed = -1;
    latest_gap = -1;
    trial = 0;
    for (int attempt = 0; attempt < 400 && trial < XOFF_TRIALS; attempt++) begin
      int chan;
      int delay;
      int bursts;
      longint opened;
      int opened_slot;
      int opened_offset;
      bit passed;
      wait_tx_burst(0, 256, 2000, chan);
      if (chan < 0) begin
        fail("xoff_worst: no TX burst for 2,000 cycles");
        break;
      end
      if (tx_burst_offset[chan] > 1536 || fe_xoff[chan] || sent_xoff[chan])
        continue;
      opened = tx_burst_cycle[chan];
      opened_slot = tx_burst_slot[chan];
      opened_offset = tx_burst_offset[chan];
      delay = 15 + trial % 20;
      bursts = tx_bursts_of[chan];
      xoff_at(chan, opened + delay);
      while (cycle < opened + delay - 14)
        cycles(1);
      rx_enable = 0;
      for (int waited = 0; waited < 100 && !fe_xoff[chan]; waited++)
        cycles(1);
      rx_enable = 1;
      force_word_slot = -1;
      if (!fe_xoff[chan] || xoff_sent_cycle[chan] != opened + delay) begin
        fail($sformatf("xoff_worst: the XOFF of channel %0d left in cycle %0d, not %0d", chan, xoff_sent_cycle[chan],
                       opened + delay));
        break;
      end
      cycles(XOFF_LIMIT + 4);
      passed = tx_bursts_of[chan] > bursts && tx_burst_cycle[chan] > xoff_sent_cycle[chan]
               && tx_burst_offset[chan] <= 1792;
      note($sformatf("xoff_worst: channel %0d, XOFF %0d cycles after a burst opened in word slot %0d at byte %0d, %s, last word after %0d cycles",
                     chan, delay, opened_slot, opened_offset,
                     passed ? $sformatf("next burst opened %0d cycles after it in word slot %0d at byte %0d",
                                        tx_burst_cycle[chan] - xoff_sent_cycle[chan], tx_burst_slot[chan],
                                        tx_burst_offset[chan])
                            : "no burst after it",
                     xoff_latency_of[chan]));
      if (xoff_latency_of[chan] > worst)
        worst = xoff_latency_of[chan];
      if (passed && xoff_latency_of[chan] > worst_passed)
        worst_passed = xoff_latency_of[chan];
      if (passed && tx_burst_cycle[chan] - xoff_sent_cycle[chan] > latest_gap)
        latest_gap = int'(tx_burst_cycle[chan] - xoff_sent_cycle[chan]);
      fe_xoff[chan] = 0;
      cycles(24);
      trial++;
    end
    if (trial < XOFF_TRIALS)
      fail($sformatf("xoff_worst: only %0d of %0d trials found a TX burst to aim at", trial, XOFF_TRIALS));
    if (latest_gap < 0)
      fail("xoff_worst: no burst of the channel left after its XOFF in any trial");
    feed_stop = 1;
    cycles(16);
    feed_stop = 0;
    note($sformatf("xoff_worst: worst %0d cycles, %0d with a burst that left after the XOFF, against %0d in the table",
                   worst, worst_passed, XOFF_TABLE_CYCLES));
    note($sformatf("xoff_worst: the latest burst that still left opened on TX %0d cycles after the XOFF's RX group",
                   latest_gap));
    $display("FIGURE xoff_worst_cycles %0d", worst);
    drain(3000);
  endtask

  // starve: a long packet among many 400-byte ones when the pending buffer is the limit
  localparam int STARVE_LIMIT = 3000;

  task automatic run_starve();
    packet longs[$];
    longint load_end;
    bit waiting;
    expand_fixed = 64;
    interleave = 1;
    max_open = 4;
    cipher_latency_spread = 200;
    set_some_handles(1);
    note("starve: 400-byte packets on partition 3 with 2,048-byte packets on channel 201");
    load_end = cycle + 5000;
    fork
      begin
        // run the load on while a long packet that has reached the partition waits, up to 6,000 cycles more
        waiting = 1;
        while (cycle < load_end || (waiting && cycle < load_end + 6000)) begin
          while (start_q.size() < 32)
            queue_packet(202 + rand_below(54), 400);
          cycles(16);
          waiting = 0;
          foreach (longs[i])
            if (longs[i].closed && !longs[i].delivered) begin
              waiting = 1;
              if (cycle - longs[i].close_cycle >= STARVE_LIMIT && cycle - 16 - longs[i].close_cycle < STARVE_LIMIT)
                fail($sformatf("2,048-byte packet %0d waits %0d cycles after its end reached the RX pins", longs[i].id,
                               STARVE_LIMIT));
            end
        end
      end
      begin
        cycles(800);
        for (int i = 0; i < 3; i++) begin
          packet p;
          p = make_packet(201, 2048);
          start_q.push_back(p);
          longs.push_back(p);
          cycles(800);
        end
      end
    join
    foreach (longs[i])
      if (!longs[i].closed)
        note($sformatf("starve: 2,048-byte packet %0d was not started while the load lasted, as channel 201 had no XON",
                       longs[i].id));
      else if (!longs[i].delivered)
        fail($sformatf("2,048-byte packet %0d was not delivered while the 400-byte load lasted", longs[i].id));
    drain(3000);
  endtask

  // handle_race: handle writes while bursts of the same channel pass
  task automatic run_handle_race();
    int chan;
    expand_fixed = -1;
    interleave = 1;
    max_open = 3;
    set_some_handles(2);

    // Send at the line rate. At the full PHY rate a packet of 4k + 1 or 4k + 2 data words (65 to 80 bytes, for
    // example) needs more than one spine word per cycle, and a run of them overruns the deframer's queue.
    rate_valid = 25;

    // Write the handle of a channel of partition 1 that the far end is sending on, so that the write meets the
    // channel's own bursts in the context pipeline, whichever channels admission has in XON.
    note("handle_race: rewriting handles of partition 1 under their own traffic, at 25 of 32 word groups");
    fork
      feed_until(cycle + 40000, 64, 64, 64, 224);
      begin
        cycles(300);
        for (int i = 0; i < 24; i++) begin
          chan = -1;
          for (int waited = 0; waited < 4000 && chan < 0; waited++) begin
            foreach (open_list[j])
              if (open_list[j] / 64 == 1)
                chan = open_list[j];
            if (chan < 0)
              cycles(1);
          end
          if (chan < 0) begin
            fail("handle_race: no packet of partition 1 open at the far end for 4,000 cycles");
            break;
          end
          set_handle(chan, 16'h7000 + i * 257);
          expect_read(handle_addr(chan), handle_of[chan], RESP_OKAY, "handle read back");
          cycles(rand_below(40));
        end
        feed_stop = 1;
      end
    join
    feed_stop = 0;
    rate_valid = 32;
    drain(3000);

    // read back every handle of the partition
    for (int c = 64; c < 128; c++)
      expect_read(handle_addr(c), handle_of[c], RESP_OKAY, "handle of partition 1 at the end");
  endtask

  // reclaim: while unsent chunks are short of the packets that XON and open channels reserve, idle XON channels
  // are put back in XOFF as the reclaim pointer passes them (Wrangell-ILKN Specification, section Admission).
  // The far end holds every channel of partition 1 in XOFF but the flood channel (5) and two idle channels far
  // from it, which is as many as the room lets a partition hold in XON. Once all three read XON, each idle
  // channel sends one packet, which restarts its idle timer, and then the flood channel sends 4-byte packets
  // back to back. At its pending cap it is put in XOFF, and 36 packets waiting for their requests leave at most
  // 28 unsent chunks, fewer than the 32 of the idle channels' reservations. A completion reaches admission within
  // 16 cycles of its EOP, the short flag and its sums take 3 more, and the pointer then meets every channel
  // within 63 steps and 4 holdoffs of 3 cycles. A withdrawal leaves the TX pins 9 cycles later, so the first
  // calendar slot of the idle channels after RECLAIM_BOUND must show one of them in XOFF. The idle timers cannot
  // withdraw them before 257 cycles after their packets.
  localparam int RECLAIM_FLOOD_CHAN = 69;
  localparam int RECLAIM_PACKETS = 48;
  localparam int RECLAIM_WAITING = 36;
  localparam int RECLAIM_BOUND = 16 + 3 + 63 + 4 * 3 + 1 + 9;

  function automatic int reclaim_waiting();
    int count;
    count = 0;
    foreach (packets[id])
      count += packets[id].chan == RECLAIM_FLOOD_CHAN && packets[id].closed && !packets[id].requested;
    return count;
  endfunction

  task automatic run_reclaim();
    int idle_chans[2] = '{84, 104};
    packet idle_packets[2];
    longint give_up;
    longint short_cycle;
    longint judged[2];
    bit found;
    bit ready;
    expand_fixed = 0;
    interleave = 0;
    max_open = 1;
    rate_valid = 32;
    burst_gap = 5;
    cipher_ready_percent = 100;
    cipher_gap_percent = 0;
    cipher_bubble_percent = 0;
    space_drops_allowed = 0;

    // hold the rest of partition 1 at the far end until admission has withdrawn its grants
    note($sformatf("reclaim: partition 1 held at the far end but for channels %0d, %0d and %0d", RECLAIM_FLOOD_CHAN,
                   idle_chans[0], idle_chans[1]));
    few_waiting[1] = 1;
    for (int c = 64; c < 128; c++)
      if (c != RECLAIM_FLOOD_CHAN && !(c inside {idle_chans}))
        set_far_xoff(c, 1);
    cycles(1500);

    // wait for all three in XON
    give_up = cycle + 3000;
    ready = 0;
    while (!ready && cycle < give_up) begin
      cycles(1);
      ready = !dut_xoff[RECLAIM_FLOOD_CHAN] && !dut_xoff[idle_chans[0]] && !dut_xoff[idle_chans[1]];
    end

    // restart the idle timers
    if (ready) begin
      note($sformatf("reclaim: all three in XON in cycle %0d", cycle));
      foreach (idle_chans[i]) begin
        queue_packet(idle_chans[i], 64);
        idle_packets[i] = start_q[start_q.size() - 1];
      end
      give_up = cycle + 200;
      while (!(idle_packets[0].closed && idle_packets[1].closed) && cycle < give_up)
        cycles(1);
      ready = idle_packets[0].closed && idle_packets[1].closed && !dut_xoff[idle_chans[0]] && !dut_xoff[idle_chans[1]];
    end
    if (!ready) begin
      fail("reclaim: the flood channel and the two idle channels never held XON together, each idle one with a packet sent");
      for (int c = 64; c < 128; c++)
        set_far_xoff(c, 0);
      drain(3000);
      few_waiting[1] = 0;
      return;
    end
    note($sformatf("reclaim: the idle channels' packets started in cycles %0d and %0d", idle_packets[0].sop_cycle,
                   idle_packets[1].sop_cycle));
    for (int i = 0; i < RECLAIM_PACKETS; i++)
      queue_packet(RECLAIM_FLOOD_CHAN, 4);

    // short once the waiting packets leave fewer unsent chunks than the idle channels alone reserve
    short_cycle = -1;
    give_up = cycle + 2000;
    while (short_cycle < 0 && cycle < give_up) begin
      cycles(1);
      if (reclaim_waiting() >= RECLAIM_WAITING)
        short_cycle = cycle;
    end
    if (short_cycle < 0) begin
      fail($sformatf("reclaim: fewer than %0d packets of channel %0d waited for their requests", RECLAIM_WAITING,
                     RECLAIM_FLOOD_CHAN));
    end else begin
      note($sformatf("reclaim: %0d packets of channel %0d wait for their requests from cycle %0d", RECLAIM_WAITING,
                     RECLAIM_FLOOD_CHAN, short_cycle));

      // take the first slot of each idle channel after the bound
      judged = '{default: -1};
      found = 0;
      while (judged[0] < 0 || judged[1] < 0) begin
        cycles(1);
        foreach (idle_chans[i])
          if (judged[i] < 0 && slot_seen_cycle[idle_chans[i]] >= short_cycle + RECLAIM_BOUND) begin
            judged[i] = slot_seen_cycle[idle_chans[i]];
            note($sformatf("reclaim: channel %0d reads %s on our calendar in cycle %0d", idle_chans[i],
                           dut_xoff[idle_chans[i]] ? "XOFF" : "XON", judged[i]));
            if (dut_xoff[idle_chans[i]])
              found = 1;
          end
      end
      if (!found)
        fail($sformatf("reclaim: channels %0d and %0d still read XON on our calendar %0d cycles after partition 1 fell short",
                       idle_chans[0], idle_chans[1], RECLAIM_BOUND));
    end

    // release the partition
    for (int c = 64; c < 128; c++)
      set_far_xoff(c, 0);
    drain(3000);
    few_waiting[1] = 0;
    space_drops_allowed = 1;
    burst_gap = 0;
  endtask

  // Read every register of the top's page and of each partition's page at its aligned address and with address
  // bits 1:0 at 1, 2 and 3, which the slave ignores (Wrangell-ILKN Interface, section Ports of wrangell). Call it
  // with the DUT idle, so that no counter moves between the four reads of a register.
  task automatic check_offset_reads(string run);
    logic [15:0] addrs[$];
    longint expected[$];
    logic [11:0] offsets[15];
    logic [31:0] aligned;
    logic [31:0] data;
    logic [1:0] aligned_resp;
    logic [1:0] resp;
    int differed;
    int edge_channels[4];

    edge_channels = '{0, 1, 62, 63};

    // top page, then each partition page
    addrs = '{REG_ID, REG_STATUS, REG_RX_CRC_ERRORS, REG_RX_CTRL_ERRORS, REG_RX_FRAMING_ERRORS, REG_RX_MALFORMED,
              REG_RX_ABORTS, REG_RX_OVERRUNS, REG_TX_BURSTS, REG_TX_DISCARDS, REG_TX_RETRIES};
    expected = '{ID_VALUE, 0, -1, -1, -1, -1, -1, -1, -1, -1, -1};
    offsets = '{PART_IN_PACKETS, PART_IN_ERROR_DROPS, PART_IN_ABORT_DROPS, PART_IN_LONG_DROPS, PART_IN_SPACE_DROPS,
                PART_IN_MALFORMED, PART_CREQ_PACKETS, PART_CRSP_RETURNS, PART_CRSP_ERRORS, PART_CRSP_TAG_ERRORS,
                PART_CRSP_LENGTH_ERRORS, PART_CRSP_TAG_CHANGES, PART_OUT_PACKETS, PART_OUT_BURSTS, PART_OUT_RETRIES};
    // the handles of each page's first two and last two channels, which ingress decodes
    for (int p = 0; p < 4; p++) begin
      foreach (edge_channels[k]) begin
        int c;
        c = 64 * p + edge_channels[k];
        addrs.push_back(handle_addr(c));
        expected.push_back(handle_pending[c] < 0 ? longint'(handle_of[c]) : -1);
      end
      foreach (offsets[i]) begin
        addrs.push_back(part_addr(p, offsets[i]));
        expected.push_back(-1);
      end
      addrs.push_back(part_addr(p, PART_STATUS));
      expected.push_back(PART_STATUS_IDLE);
      addrs.push_back(part_addr(p, PART_CONFIG));
      expected.push_back(32'h0000_1000 | p);
    end
    note($sformatf("%s: reading %0d registers at address bits 1:0 of 0 to 3", run, addrs.size()));

    differed = 0;
    foreach (addrs[i]) begin
      axi_read(addrs[i], aligned, aligned_resp);
      if (aligned_resp !== RESP_OKAY)
        fail($sformatf("%s: read of %h answered %b", run, addrs[i], aligned_resp));
      else if (expected[i] >= 0 && aligned !== 32'(expected[i]))
        fail($sformatf("%s: read of %h gave %h, expected %h", run, addrs[i], aligned, 32'(expected[i])));
      for (int low = 1; low < 4; low++) begin
        axi_read(addrs[i] | 16'(low), data, resp);
        if (resp !== aligned_resp || data !== aligned) begin
          differed++;
          fail($sformatf("%s: read of %h answered %b with %h, but %h answered %b with %h", run, addrs[i] | 16'(low),
                         resp, data, addrs[i], aligned_resp, aligned));
        end
      end
    end
    note($sformatf("%s: %0d of %0d reads with address bits 1:0 set differed from the aligned read", run, differed,
                   3 * addrs.size()));
  endtask

  // reg_offsets: after traffic through every partition, every register read with address bits 1:0 at 0 to 3
  task automatic run_reg_offsets();
    expand_fixed = -1;
    interleave = 1;
    max_open = 4;

    // give every handle its own value, so that a read of the wrong register shows
    note("reg_offsets: writing every handle");
    for (int c = 0; c < 256; c++)
      set_handle(c, 16'h4000 + 16'(c * 37));
    note("reg_offsets: 64 to 600-byte packets over all channels");
    feed_until(cycle + 1500, 0, 256, 64, 536);
    drain(3000);
    check_offset_reads("reg_offsets");
  endtask

  // Floods of packets that the far end starts whenever its XOFF rule allows (Wrangell-ILKN Interface, section
  // Flow-control buses), all of which must arrive. window_flood sends 4-byte packets on one channel at 0.8 packets
  // per cycle, short_flood the same with lengths of 1 to 32 bytes, and long_flood 2,048-byte packets on the 64
  // channels of partition 1.
  localparam int FLOOD_CHAN = 157;
  localparam int FLOOD_BYTES = 4;
  localparam int FLOOD_GAP_SLOTS = 5;
  localparam int FLOOD_END_CYCLE = 12000;
  localparam int FLOOD_QUEUED = 32;
  localparam int SHORT_FLOOD_BYTES = 32;
  localparam int LONG_FLOOD_BASE = 64;
  localparam int LONG_FLOOD_BYTES = 2048;
  localparam int LONG_FLOOD_QUEUED = 2;

  function automatic int flood_started(int chan, longint from, longint to);
    int count;
    count = 0;
    foreach (packets[id])
      count += packets[id].chan == chan && packets[id].started && packets[id].sop_cycle >= from
               && packets[id].sop_cycle < to;
    return count;
  endfunction

  // Keep per_channel packets of low to high bytes queued on each channel of the range until FLOOD_END_CYCLE, then
  // drain. Every packet started must reach the cluster and be delivered, and no partition may drop one for space.
  // The caller sets how the far end opens and spaces its bursts.
  task automatic run_flood(string run, int chan_base, int chan_count, int per_channel, int low, int high);
    int part;
    int started;
    int requested;
    int delivered;
    int fewest_free;
    int space_total;
    string chans;
    string sizes;
    string spacing;
    logic [31:0] status;
    logic [31:0] space;
    bit flood_done;
    packet lost;
    expand_fixed = 0;
    rate_valid = 32;
    space_drops_allowed = 0;
    cipher_ready_percent = 100;
    cipher_gap_percent = 0;
    cipher_bubble_percent = 0;
    part = chan_base / 64;
    chans = chan_count == 1 ? $sformatf("channel %0d", chan_base)
                            : $sformatf("channels %0d to %0d", chan_base, chan_base + chan_count - 1);
    sizes = low == high ? $sformatf("%0d-byte", low) : $sformatf("%0d to %0d-byte", low, high);
    spacing = burst_gap > 0 ? $sformatf("one burst control word every %0d word slots", burst_gap)
                            : $sformatf("up to %0d packets open in bursts of up to %0d bytes", max_open, burst_limit);
    note($sformatf("%s: %s packets on %s, %s, until cycle %0d", run, sizes, chans, spacing, FLOOD_END_CYCLE));

    // keep the queues full, and watch the partition's free reassembly chunks and a lone channel's calendar bit
    fewest_free = 64;
    flood_done = 0;
    fork
      if (chan_count == 1) begin
        bit xoff;
        string state;
        longint changed;
        longint now;
        xoff = 1;
        changed = 0;
        while (!flood_done) begin
          cycles(1);
          if (dut_xoff[chan_base] != xoff) begin
            xoff = dut_xoff[chan_base];
            if (xoff) begin
              state = "XOFF";
              now = dut_xoff_cycle[chan_base];
            end else begin
              state = "XON";
              now = xon_cycle[chan_base];
            end
            note($sformatf("%s: channel %0d reads %s on our calendar from cycle %0d, %0d packets started since cycle %0d",
                           run, chan_base, state, now, flood_started(chan_base, changed, now), changed));
            changed = now;
          end
        end
      end
      begin
        while (cycle < FLOOD_END_CYCLE) begin
          int queued[256];
          foreach (start_q[i])
            queued[start_q[i].chan]++;
          for (int c = chan_base; c < chan_base + chan_count; c++)
            for (; queued[c] < per_channel; queued[c]++) begin
              queue_packet(c, low + rand_below(high - low + 1));
              start_q[start_q.size() - 1].filler = 1;
            end
          cycles(8);
        end
        withdraw_filler();
        flood_done = 1;
      end
      while (!flood_done) begin
        read_reg(part_addr(part, PART_STATUS), status);
        if (int'(status[6:0]) < fewest_free)
          fewest_free = status[6:0];
      end
    join
    note($sformatf("%s: traffic stopped, draining", run));
    drain(3000);

    // every packet started must have reached the cluster and left on TX
    started = 0;
    requested = 0;
    delivered = 0;
    foreach (packets[id])
      if (packets[id].chan >= chan_base && packets[id].chan < chan_base + chan_count && packets[id].started) begin
        started++;
        requested += packets[id].requested;
        delivered += packets[id].delivered;
        if (!packets[id].requested && lost == null)
          lost = packets[id];
      end
    space_total = 0;
    for (int p = 0; p < 4; p++) begin
      read_reg(part_addr(p, PART_IN_SPACE_DROPS), space);
      space_total += space;
    end
    note($sformatf("%s: %0d packets started, %0d reached the cluster, %0d delivered, at most %0d started after one XOFF on our calendar",
                   run, started, requested, delivered, late_starts_most));
    note($sformatf("%s: partition %0d had %0d reassembly chunks free at the fewest, %0d packets dropped for space",
                   run, part, fewest_free, space_total));
    if (requested != started)
      fail($sformatf("%s: %0d of %0d packets of %s never reached the cluster, the first of them packet %0d, which ended at the RX pins in cycle %0d",
                     run, started - requested, started, chans, lost.id, lost.close_cycle));
    $display("FIGURE space_drops %0d", space_total);
    $display("FIGURE late_starts %0d", late_starts_most);
  endtask

  // one channel, one packet at a time, a burst control word every 5 word slots as BurstShort asks
  task automatic run_window_flood();
    interleave = 0;
    max_open = 1;
    burst_gap = FLOOD_GAP_SLOTS;
    run_flood("window_flood", FLOOD_CHAN, 1, FLOOD_QUEUED, FLOOD_BYTES, FLOOD_BYTES);
  endtask

  task automatic run_short_flood();
    interleave = 0;
    max_open = 1;
    burst_gap = FLOOD_GAP_SLOTS;
    run_flood("short_flood", FLOOD_CHAN, 1, FLOOD_QUEUED, 1, SHORT_FLOOD_BYTES);
  endtask

  // up to 4 packets open, interleaved in 256-byte bursts, as in workload
  task automatic run_long_flood();
    interleave = 1;
    max_open = 4;
    burst_gap = 0;
    run_flood("long_flood", LONG_FLOOD_BASE, 64, LONG_FLOOD_QUEUED, LONG_FLOOD_BYTES, LONG_FLOOD_BYTES);
  endtask

  // run selection
  int watchdog_us;

  initial begin
    real period;
    if ($value$plusargs("test=%s", test))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%f", period)) begin
      period_ns = period;
      core_half = period / 2.0;
    end
    set_seed(seed);
    watchdog_us = 60;
    $display("wrangell_tb: test %s, seed %0d, core period %0.3f ns", test, seed, period_ns);
    bring_up();
    case (test)
      "workload":    run_workload();
      "xoff": begin
        run_xoff();
        run_xoff_worst();
      end
      "faults":      run_faults();
      "reset_core":  run_reset_core();
      "reset_axi": begin
        run_reset_axi();
        check_offset_reads("reset_axi");
      end
      "interleave": begin
        run_interleave();
        park_sweep(0);
      end
      "short": begin
        hold_calendar_probes();
        run_short();
        run_short_return();
        note($sformatf("short: %0d holds of a channel judged on our TX calendar", held_judged));
      end
      "admission": begin
        run_admission();
        run_xon_wait();
      end
      "replay": begin
        run_replay();
        hold_tags(1);
        hold_tags(2);
        keep_open_channel(217, 218);
        open_hold_sweep(1);
      end
      "starve": begin
        run_starve();
        run_two_xoff();
      end
      "handle_race": begin
        run_handle_race();
        run_reclaim();
      end
      "one_partition": run_one_partition();
      "one_partition_no_drops": begin
        space_drops_allowed = 0;
        run_one_partition();
      end
      "reg_offsets": run_reg_offsets();
      "window_flood": run_window_flood();
      "short_flood": run_short_flood();
      "long_flood": run_long_flood();
      default:       fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  // Stop a run that hangs.
  initial begin
    #1;
    #(real'(watchdog_us) * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0d us", test, watchdog_us));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
