// Egress merge

module tx_merge (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [3:0]          out_valid,
  input  logic [3:0][255:0]   out_data,
  input  logic [3:0][5:0]     out_chan,
  input  logic [3:0]          out_sop,
  input  logic [3:0]          out_eop,
  input  logic [3:0]          out_burst_end,
  input  logic [3:0][4:0]     out_bytes,
  input  logic [3:0]          out_replay,
  output logic [3:0]          out_credit,
  output logic [3:0]          out_ack_valid,
  output logic [3:0][5:0]     out_ack_chan,
  output logic [3:0]          out_retry_valid,
  output logic [3:0][5:0]     out_retry_chan,

  input  logic [255:0]        xoff,

  input  logic                start_ok,
  output logic                m_valid,
  output logic                m_head,
  output logic                m_end,
  output logic                m_sop,
  output logic                m_eop,
  output logic [4:0]          m_bytes,
  output logic [7:0]          m_chan,
  output logic [255:0]        m_data,

  output logic                ev_tx_burst,
  output logic [3:0]          ev_tx_discard,
  output logic [3:0]          ev_tx_retry
);

  localparam int DEPTH = 8;
  localparam int ENTRY_BITS = 271;

  typedef struct packed {
    logic         replay;
    logic [4:0]   bytes;
    logic         burst_end;
    logic         eop;
    logic         sop;
    logic [5:0]   chan;
    logic [255:0] data;
  } entry_t;

  typedef struct packed {
    logic         replay;
    logic         burst_end;
    logic [5:0]   chan;
  } control_t;

  entry_t [3:0]       head;
  control_t [3:0]     head_control;
  logic   [3:0]       head_valid;
  logic   [3:0]       sending;
  logic   [3:0]       head_xoff;
  logic   [3:0]       head_skip;
  logic   [3:0]       check;
  logic   [3:0]       drop_start;
  logic   [3:0]       retry_start;
  logic   [3:0]       candidate;
  logic   [3:0]       grant;
  logic   [3:0]       select;
  logic   [3:0]       pop;
  logic   [1:0]       last_grant;

  // Per partition FIFO and burst state
  for (genvar p = 0; p < 4; p++) begin : g_part

    entry_t             incoming;
    entry_t [DEPTH-1:0] store;
    logic [2:0]         write_ptr;
    logic [2:0]         read_ptr;
    logic [3:0]         count;
    logic [3:0]         count_kept;
    logic [3:0]         count_popped;
    logic               pop_end;
    control_t           incoming_control;
    control_t           after_head_control;
    control_t           hold_control;
    control_t           pop_control;
    logic               sending_q;
    logic               dropping_q;
    logic [63:0]        discard_q;
    logic               credit_q;
    logic               ack_valid_q;
    logic               retry_valid_q;
    logic [5:0]         return_chan_q;

    assign incoming.replay = out_replay[p];
    assign incoming.bytes = out_bytes[p];
    assign incoming.burst_end = out_burst_end[p];
    assign incoming.eop = out_eop[p];
    assign incoming.sop = out_sop[p];
    assign incoming.chan = out_chan[p];
    assign incoming.data = out_data[p];

    // Gate each entry's clock, so only the written entry toggles
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic   gclk;
      logic   write_entry;
      entry_t value;

      assign write_entry = out_valid[p] & (write_ptr == 3'(e));

      clock_gate u_gate (
        .clk     (clk),
        .enable  (write_entry),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        value <= incoming;
      end

      assign store[e] = value;
    end

    assign head[p] = store[read_ptr];
    assign head_valid[p] = count != 4'd0;
    assign pop_end = pop[p] & head_control[p].burst_end;

    // Prepare both counts, so that the late pop only picks one
    assign count_kept = count + 4'(out_valid[p]);
    assign count_popped = count_kept - 4'd1;

    // Advance pointers and counts
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr <= 3'd0;
        read_ptr <= 3'd0;
        count <= 4'd0;
      end else begin
        if (out_valid[p]) begin
          write_ptr <= write_ptr + 3'd1;
        end
        if (pop[p]) begin
          read_ptr <= read_ptr + 3'd1;
        end
        count <= pop[p] ? count_popped : count_kept;
      end
    end

    // Keep the head's control bits in flops, so the start decision skips the entry mux.
    // A pop picks between two values prepared ahead of it, because it settles late.
    assign incoming_control.replay = out_replay[p];
    assign incoming_control.burst_end = out_burst_end[p];
    assign incoming_control.chan = out_chan[p];
    assign after_head_control.replay = store[read_ptr + 3'd1].replay;
    assign after_head_control.burst_end = store[read_ptr + 3'd1].burst_end;
    assign after_head_control.chan = store[read_ptr + 3'd1].chan;
    assign hold_control = (count == 4'd0) ? incoming_control : head_control[p];
    assign pop_control = (count == 4'd1) ? incoming_control : after_head_control;

    always_ff @(posedge clk) begin
      head_control[p] <= pop[p] ? pop_control : hold_control;
    end

    // Check the head word against the far end's table and the discard state
    assign sending[p] = sending_q;
    assign head_xoff[p] = xoff[{2'(p), head_control[p].chan}];
    assign head_skip[p] = discard_q[head_control[p].chan] & ~head_control[p].replay;
    assign check[p] = ~sending_q & ~dropping_q & head_valid[p];
    assign drop_start[p] = check[p] & (head_skip[p] | head_xoff[p]);
    assign retry_start[p] = check[p] & ~head_skip[p] & head_xoff[p];
    assign candidate[p] = check[p] & ~head_skip[p] & ~head_xoff[p];
    assign pop[p] = grant[p] | sending_q | drop_start[p] | (dropping_q & head_valid[p]);
    assign select[p] = grant[p] | sending_q;

    // Track the burst being sent or dropped
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sending_q <= 1'b0;
        dropping_q <= 1'b0;
        discard_q <= '0;
      end else begin
        sending_q <= select[p] & ~head_control[p].burst_end;
        dropping_q <= (drop_start[p] | dropping_q) & ~pop_end;
        if (retry_start[p]) begin
          discard_q[head_control[p].chan] <= 1'b1;
        end
        // Clear on passing the check rather than on the grant, which settles later. A head
        // that waits for its grant keeps being checked, and an XOFF sets the bit again.
        if (candidate[p]) begin
          discard_q[head_control[p].chan] <= 1'b0;
        end
      end
    end

    // Return credits, acks and retries
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q <= 1'b0;
        ack_valid_q <= 1'b0;
        retry_valid_q <= 1'b0;
      end else begin
        credit_q <= pop[p];
        ack_valid_q <= select[p] & head_control[p].burst_end;
        retry_valid_q <= retry_start[p];
      end
    end

    // Share one channel register, because an ack and a retry never meet in a cycle
    always_ff @(posedge clk) begin
      return_chan_q <= head_control[p].chan;
    end

    assign out_credit[p] = credit_q;
    assign out_ack_valid[p] = ack_valid_q;
    assign out_ack_chan[p] = return_chan_q;
    assign out_retry_valid[p] = retry_valid_q;
    assign out_retry_chan[p] = return_chan_q;

  end

  // Round robin among head bursts, one burst at a time
  always_comb begin
    logic [1:0] index;
    logic       found;
    grant = 4'b0000;
    found = 1'b0;
    for (int i = 1; i <= 4; i++) begin
      index = last_grant + 2'(i);
      if (candidate[index] && !found) begin
        grant[index] = 1'b1;
        found = 1'b1;
      end
    end
    if (sending != 4'b0000 || !start_ok) begin
      grant = 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (grant[p]) begin
          last_grant <= 2'(p);
        end
      end
    end
  end

  // Crossbar to the framer
  entry_t     chosen;
  logic [1:0] chosen_part;

  always_comb begin
    chosen = '0;
    chosen_part = 2'd0;
    for (int p = 0; p < 4; p++) begin
      chosen = chosen | (head[p] & {ENTRY_BITS{select[p]}});
      chosen_part = chosen_part | (2'(p) & {2{select[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      m_head <= 1'b0;
      ev_tx_burst <= 1'b0;
      ev_tx_discard <= 4'b0000;
      ev_tx_retry <= 4'b0000;
    end else begin
      m_valid <= select != 4'b0000;
      m_head <= grant != 4'b0000;
      ev_tx_burst <= grant != 4'b0000;
      ev_tx_discard <= drop_start;
      ev_tx_retry <= retry_start;
    end
  end

  always_ff @(posedge clk) begin
    m_end <= chosen.burst_end;
    m_sop <= chosen.sop;
    m_eop <= chosen.eop;
    m_bytes <= chosen.bytes;
    m_chan <= {chosen_part, chosen.chan};
    m_data <= chosen.data;
  end

endmodule
