// Wrangell partition

module wrangell_part
  import wrangell_part_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [1:0]          part_id,

  // Spine
  input  logic                in_valid,
  input  word_t               in_data,
  input  chan_t               in_chan,
  input  logic                in_sop,
  input  logic                in_eop,
  input  logic                in_burst_end,
  input  word_bytes_t         in_bytes,
  input  logic                in_error,
  input  logic                in_abort,

  // Egress to the merge
  output logic                out_valid,
  output word_t               out_data,
  output chan_t               out_chan,
  output logic                out_sop,
  output logic                out_eop,
  output logic                out_burst_end,
  output word_bytes_t         out_bytes,
  output logic                out_replay,
  input  logic                out_credit,
  input  logic                out_ack_valid,
  input  chan_t               out_ack_chan,
  input  logic                out_retry_valid,
  input  chan_t               out_retry_chan,

  // Flow control
  input  logic                fc_upd_valid,
  input  logic [3:0]          fc_upd_block,
  input  logic [15:0]         fc_upd_xoff,
  output logic [CHANNELS-1:0] fc_req_xoff,

  // Configuration
  input  logic                cfg_valid,
  input  logic                cfg_write,
  input  logic [11:0]         cfg_addr,
  input  logic [31:0]         cfg_wdata,
  input  logic [3:0]          cfg_wstrb,
  output logic                cfg_ready,
  output logic                cfg_rvalid,
  output logic [31:0]         cfg_rdata,

  // Cipher link
  output logic                creq_valid,
  input  logic                creq_ready,
  output word_t               creq_data,
  output tag_t                creq_tag,
  output logic                creq_last,
  output word_bytes_t         creq_bytes,
  output handle_t             creq_handle,
  input  logic                crsp_valid,
  output logic                crsp_ready,
  input  word_t               crsp_data,
  input  tag_t                crsp_tag,
  input  logic                crsp_last,
  input  word_bytes_t         crsp_bytes,
  input  logic                crsp_error,
  output logic                clink_rst_n,
  output logic                clink_clk,

  // Test
  input  logic                scan_en,
  // Scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]          scan_out
);

  // Input pin registers
  logic                reset_n;
  logic [1:0]          part_id_q;
  logic                in_valid_q;
  word_t               in_data_q;
  chan_t               in_chan_q;
  logic                in_sop_q;
  logic                in_eop_q;
  logic                in_burst_end_q;
  word_bytes_t         in_bytes_q;
  logic                in_error_q;
  logic                in_abort_q;
  logic                credit_q;
  logic                ack_valid_q;
  chan_t               ack_chan_q;
  logic                retry_valid_q;
  chan_t               retry_chan_q;
  logic                fc_valid_q;
  logic [3:0]          fc_block_q;
  logic [15:0]         fc_xoff_q;
  logic                cfg_valid_q;
  logic                cfg_write_q;
  logic [11:0]         cfg_addr_q;
  logic [31:0]         cfg_wdata_q;
  logic [3:0]          cfg_wstrb_q;
  logic                creq_ready_q;
  logic                crsp_valid_q;
  word_t               crsp_data_q;
  tag_t                crsp_tag_q;
  logic                crsp_last_q;
  word_bytes_t         crsp_bytes_q;
  logic                crsp_error_q;

  // Ingress side
  logic [CHANNELS-1:0] fc_req_xoff_d;
  logic [CHANNELS-1:0] cap_full;
  logic [CHANNELS-1:0] view_xoff;
  logic                a_cfg_valid;
  logic                a_cfg_write;
  logic [8:0]          a_cfg_addr;
  logic [31:0]         a_cfg_wdata;
  logic [3:0]          a_cfg_wstrb;
  logic                a_cfg_ready;
  logic                a_cfg_rvalid;
  logic [31:0]         a_cfg_rdata;
  logic                pkt_valid;
  chan_t               pkt_chan;
  chunk_t              pkt_head;
  pkt_bytes_t          pkt_bytes;
  handle_t             pkt_handle;
  // Release follows the tag order of each channel, so the arrival sequence is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  seq_t                pkt_seq;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                rd_req;
  chunk_t              rd_chunk;
  word_index_t         rd_word;
  logic                rd_grant;
  logic                rd_valid;
  word_t               rd_data;
  chunk_t              lk_chunk;
  chunk_t              lk_next;
  logic                free_valid;
  chunk_t              free_chunk;

  // Request side
  logic                alloc_ready;
  tag_t                alloc_tag;
  logic                alloc_valid;
  chan_t               alloc_chan;
  logic [3:0]          alloc_need;
  pkt_bytes_t          alloc_limit;
  logic                alloc_shared;
  logic                cap_release_valid;
  chan_t               cap_release_chan;
  logic [CHANNELS-1:0] chan_shared;
  logic [6:0]          shared_room;
  logic                shared_tag_free;
  logic [6:0]          avail;
  logic                req_valid;
  word_t               req_data;
  tag_t                req_tag;
  logic                req_last;
  word_bytes_t         req_bytes;
  handle_t             req_handle;
  logic                issue_valid;
  logic                packet_event;

  // Response side
  logic                rsp_ready;
  tag_t                lookup_tag;
  logic                lookup_ok;
  pkt_bytes_t          lookup_limit;
  logic                begin_valid;
  logic                end_valid;
  tag_t                end_tag;
  chunk_t              end_head;
  logic [3:0]          end_used;
  pkt_bytes_t          end_bytes;
  logic                end_drop;
  logic                pop_ready;
  chunk_t              pop_chunk;
  logic                pop_valid;
  logic                link_valid;
  chunk_t              link_from;
  chunk_t              link_to;
  logic                wr_req;
  chunk_t              wr_chunk;
  word_index_t         wr_word;
  word_t               wr_data;
  logic                wr_grant;
  logic                return_event;
  logic                error_event;
  logic                tag_error_event;
  logic                length_error_event;
  logic                tag_change_event;

  // Egress
  logic [IN_FLIGHT-1:0] send_ready;
  logic [IN_FLIGHT-1:0] drop_ready;
  logic [$clog2(IN_FLIGHT)-1:0] pick_tag;
  chan_t               pick_chan;
  chunk_t              pick_head;
  pkt_bytes_t          pick_bytes;
  logic [3:0]          pick_sent;
  logic [$clog2(IN_FLIGHT)-1:0] current_tag;
  logic [3:0]          current_sent;
  logic                current_replay;
  logic                current_xoff;
  logic                burst_valid;
  logic [$clog2(IN_FLIGHT)-1:0] burst_tag;
  logic                consume_valid;
  logic [$clog2(IN_FLIGHT)-1:0] consume_tag;
  chan_t               consume_chan;
  logic                consume_ready;
  chunk_t              next_query;
  chunk_t              next_answer;
  logic                pend_rd_valid;
  chunk_t              pend_rd_chunk;
  word_index_t         pend_rd_word;
  word_t               pend_rd_data;
  logic                release_valid;
  chunk_t              release_head;
  logic [3:0]          release_used;
  logic [3:0]          release_need;
  logic                release_done;
  logic [5:0]          tags_in_use;
  logic [6:0]          reasm_free;
  logic                burst_acked;
  logic                packet_acked;
  logic                egress_valid;
  word_t               egress_data;
  chan_t               egress_chan;
  logic                egress_sop;
  logic                egress_eop;
  logic                egress_burst_end;
  word_bytes_t         egress_bytes;
  logic                egress_replay;

  // Configuration
  logic                cfg_ready_d;
  logic                cfg_rvalid_d;
  logic [31:0]         cfg_rdata_d;

  // Register the inputs at their pins
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid_q <= 1'b0;
      in_abort_q <= 1'b0;
      credit_q <= 1'b0;
      ack_valid_q <= 1'b0;
      retry_valid_q <= 1'b0;
      fc_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      creq_ready_q <= 1'b0;
      crsp_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      in_abort_q <= in_abort;
      credit_q <= out_credit;
      ack_valid_q <= out_ack_valid;
      retry_valid_q <= out_retry_valid;
      fc_valid_q <= fc_upd_valid;
      cfg_valid_q <= cfg_valid;
      creq_ready_q <= creq_ready;
      crsp_valid_q <= crsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    part_id_q <= part_id;
    in_data_q <= in_data;
    in_chan_q <= in_chan;
    in_sop_q <= in_sop;
    in_eop_q <= in_eop;
    in_burst_end_q <= in_burst_end;
    in_bytes_q <= in_bytes;
    in_error_q <= in_error;
    ack_chan_q <= out_ack_chan;
    retry_chan_q <= out_retry_chan;
    fc_block_q <= fc_upd_block;
    fc_xoff_q <= fc_upd_xoff;
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
    cfg_wstrb_q <= cfg_wstrb;
    crsp_data_q <= crsp_data;
    crsp_tag_q <= crsp_tag;
    crsp_last_q <= crsp_last;
    crsp_bytes_q <= crsp_bytes;
    crsp_error_q <= crsp_error;
  end

  // Register the outputs at their pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      fc_req_xoff <= '1;
      cfg_ready <= 1'b0;
      cfg_rvalid <= 1'b0;
      creq_valid <= 1'b0;
      crsp_ready <= 1'b0;
    end else begin
      out_valid <= egress_valid;
      fc_req_xoff <= fc_req_xoff_d;
      cfg_ready <= cfg_ready_d;
      cfg_rvalid <= cfg_rvalid_d;
      creq_valid <= req_valid;
      crsp_ready <= rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= egress_data;
    out_chan <= egress_chan;
    out_sop <= egress_sop;
    out_eop <= egress_eop;
    out_burst_end <= egress_burst_end;
    out_bytes <= egress_bytes;
    out_replay <= egress_replay;
    cfg_rdata <= cfg_rdata_d;
    creq_data <= req_data;
    creq_tag <= req_tag;
    creq_last <= req_last;
    creq_bytes <= req_bytes;
    creq_handle <= req_handle;
    clink_rst_n <= reset_n;
  end

  // Forward the partition clock with the link
  assign clink_clk = clk;

  assign scan_out = '0;

  ingress_side u_ingress_side (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid_q),
    .in_data       (in_data_q),
    .in_chan       (in_chan_q),
    .in_sop        (in_sop_q),
    .in_eop        (in_eop_q),
    .in_burst_end  (in_burst_end_q),
    .in_bytes      (in_bytes_q),
    .in_error      (in_error_q),
    .in_abort      (in_abort_q),
    .fc_req_xoff   (fc_req_xoff_d),
    .cap_full      (cap_full),
    .view_xoff     (view_xoff),
    .a_cfg_valid   (a_cfg_valid),
    .a_cfg_write   (a_cfg_write),
    .a_cfg_addr    (a_cfg_addr),
    .a_cfg_wdata   (a_cfg_wdata),
    .a_cfg_wstrb   (a_cfg_wstrb),
    .a_cfg_ready   (a_cfg_ready),
    .a_cfg_rvalid  (a_cfg_rvalid),
    .a_cfg_rdata   (a_cfg_rdata),
    .pkt_valid     (pkt_valid),
    .pkt_chan      (pkt_chan),
    .pkt_head      (pkt_head),
    .pkt_bytes     (pkt_bytes),
    .pkt_seq       (pkt_seq),
    .pkt_handle    (pkt_handle),
    .rd_req        (rd_req),
    .rd_chunk      (rd_chunk),
    .rd_word       (rd_word),
    .rd_grant      (rd_grant),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .lk_chunk      (lk_chunk),
    .lk_next       (lk_next),
    .free_valid    (free_valid),
    .free_chunk    (free_chunk),
    .a_free_chunks (reasm_free)
  );

  cipher_req u_cipher_req (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .pkt_valid         (pkt_valid),
    .pkt_chan          (pkt_chan),
    .pkt_head          (pkt_head),
    .pkt_bytes         (pkt_bytes),
    .pkt_handle        (pkt_handle),
    .rd_req            (rd_req),
    .rd_chunk          (rd_chunk),
    .rd_word           (rd_word),
    .rd_grant          (rd_grant),
    .rd_valid          (rd_valid),
    .rd_data           (rd_data),
    .lk_chunk          (lk_chunk),
    .lk_next           (lk_next),
    .free_valid        (free_valid),
    .free_chunk        (free_chunk),
    .alloc_ready       (alloc_ready),
    .alloc_tag         (alloc_tag),
    .alloc_valid       (alloc_valid),
    .alloc_chan        (alloc_chan),
    .alloc_need        (alloc_need),
    .alloc_limit       (alloc_limit),
    .alloc_shared      (alloc_shared),
    .cap_full          (cap_full),
    .cap_release_valid (cap_release_valid),
    .cap_release_chan  (cap_release_chan),
    .chan_shared       (chan_shared),
    .shared_room       (shared_room),
    .shared_tag_free   (shared_tag_free),
    .avail             (avail),
    .req_ready         (creq_ready_q),
    .req_valid         (req_valid),
    .req_data          (req_data),
    .req_tag           (req_tag),
    .req_last          (req_last),
    .req_bytes         (req_bytes),
    .req_handle        (req_handle),
    .issue_valid       (issue_valid),
    .packet_event      (packet_event)
  );

  cipher_rsp u_cipher_rsp (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .rsp_valid      (crsp_valid_q),
    .rsp_data       (crsp_data_q),
    .rsp_tag        (crsp_tag_q),
    .rsp_last       (crsp_last_q),
    .rsp_bytes      (crsp_bytes_q),
    .rsp_error      (crsp_error_q),
    .rsp_ready      (rsp_ready),
    .lookup_tag     (lookup_tag),
    .lookup_ok      (lookup_ok),
    .lookup_limit   (lookup_limit),
    .begin_valid    (begin_valid),
    .end_valid      (end_valid),
    .end_tag        (end_tag),
    .end_head       (end_head),
    .end_used       (end_used),
    .end_bytes      (end_bytes),
    .end_drop       (end_drop),
    .pop_ready      (pop_ready),
    .pop_chunk      (pop_chunk),
    .pop_valid      (pop_valid),
    .link_valid     (link_valid),
    .link_from      (link_from),
    .link_to        (link_to),
    .wr_req         (wr_req),
    .wr_chunk       (wr_chunk),
    .wr_word        (wr_word),
    .wr_data        (wr_data),
    .wr_grant       (wr_grant),
    .return_event       (return_event),
    .error_event        (error_event),
    .tag_error_event    (tag_error_event),
    .length_error_event (length_error_event),
    .tag_change_event   (tag_change_event)
  );

  pend_buffer u_pend_buffer (
    .clk      (clk),
    .rst_n    (reset_n),
    .scan_en  (scan_en),
    .rd_valid (pend_rd_valid),
    .rd_chunk (pend_rd_chunk),
    .rd_word  (pend_rd_word),
    .rd_data  (pend_rd_data),
    .wr_req   (wr_req),
    .wr_chunk (wr_chunk),
    .wr_word  (wr_word),
    .wr_data  (wr_data),
    .wr_grant (wr_grant)
  );

  pend_alloc u_pend_alloc (
    .clk           (clk),
    .rst_n         (reset_n),
    .reserve_valid (alloc_valid),
    .reserve_need  (alloc_need),
    .avail         (avail),
    .pop_ready     (pop_ready),
    .pop_chunk     (pop_chunk),
    .pop_valid     (pop_valid),
    .link_valid    (link_valid),
    .link_from     (link_from),
    .link_to       (link_to),
    .next_query    (next_query),
    .next_answer   (next_answer),
    .release_valid (release_valid),
    .release_head  (release_head),
    .release_used  (release_used),
    .release_need  (release_need),
    .release_done  (release_done)
  );

  tag_table u_tag_table (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .part_id           (part_id_q),
    .alloc_ready       (alloc_ready),
    .alloc_tag         (alloc_tag),
    .alloc_valid       (alloc_valid),
    .alloc_chan        (alloc_chan),
    .alloc_need        (alloc_need),
    .alloc_limit       (alloc_limit),
    .alloc_shared      (alloc_shared),
    .cap_full          (cap_full),
    .cap_release_valid (cap_release_valid),
    .cap_release_chan  (cap_release_chan),
    .chan_shared       (chan_shared),
    .shared_room       (shared_room),
    .shared_tag_free   (shared_tag_free),
    .view_xoff         (view_xoff),
    .issue_valid       (issue_valid),
    .issue_tag         (req_tag),
    .lookup_tag        (lookup_tag),
    .lookup_ok         (lookup_ok),
    .lookup_limit      (lookup_limit),
    .begin_valid       (begin_valid),
    .end_valid         (end_valid),
    .end_tag           (end_tag),
    .end_head          (end_head),
    .end_used          (end_used),
    .end_bytes         (end_bytes),
    .end_drop          (end_drop),
    .send_ready        (send_ready),
    .drop_ready        (drop_ready),
    .pick_tag          (pick_tag),
    .pick_chan         (pick_chan),
    .pick_head         (pick_head),
    .pick_bytes        (pick_bytes),
    .pick_sent         (pick_sent),
    .current_tag       (current_tag),
    .current_sent      (current_sent),
    .current_replay    (current_replay),
    .current_xoff      (current_xoff),
    .burst_valid       (burst_valid),
    .burst_tag         (burst_tag),
    .consume_valid     (consume_valid),
    .consume_tag       (consume_tag),
    .consume_chan      (consume_chan),
    .consume_ready     (consume_ready),
    .ack_valid         (ack_valid_q),
    .ack_chan          (ack_chan_q),
    .retry_valid       (retry_valid_q),
    .retry_chan        (retry_chan_q),
    .fc_upd_valid      (fc_valid_q),
    .fc_upd_block      (fc_block_q),
    .fc_upd_xoff       (fc_xoff_q),
    .burst_acked       (burst_acked),
    .packet_acked      (packet_acked),
    .release_valid     (release_valid),
    .release_head      (release_head),
    .release_used      (release_used),
    .release_need      (release_need),
    .release_done      (release_done),
    .tags_in_use       (tags_in_use)
  );

  egress u_egress (
    .clk            (clk),
    .rst_n          (reset_n),
    .send_ready     (send_ready),
    .drop_ready     (drop_ready),
    .pick_tag       (pick_tag),
    .pick_chan      (pick_chan),
    .pick_head      (pick_head),
    .pick_bytes     (pick_bytes),
    .pick_sent      (pick_sent),
    .current_tag    (current_tag),
    .current_sent   (current_sent),
    .current_replay (current_replay),
    .current_xoff   (current_xoff),
    .burst_valid    (burst_valid),
    .burst_tag      (burst_tag),
    .consume_valid  (consume_valid),
    .consume_tag    (consume_tag),
    .consume_chan   (consume_chan),
    .consume_ready  (consume_ready),
    .next_query     (next_query),
    .next_answer    (next_answer),
    .rd_valid       (pend_rd_valid),
    .rd_chunk       (pend_rd_chunk),
    .rd_word        (pend_rd_word),
    .rd_data        (pend_rd_data),
    .credit         (credit_q),
    .out_valid      (egress_valid),
    .out_data       (egress_data),
    .out_chan       (egress_chan),
    .out_sop        (egress_sop),
    .out_eop        (egress_eop),
    .out_burst_end  (egress_burst_end),
    .out_bytes      (egress_bytes),
    .out_replay     (egress_replay)
  );

  part_cfg u_part_cfg (
    .clk             (clk),
    .rst_n           (reset_n),
    .cfg_valid       (cfg_valid_q),
    .cfg_write       (cfg_write_q),
    .cfg_addr        (cfg_addr_q),
    .cfg_wdata       (cfg_wdata_q),
    .cfg_wstrb       (cfg_wstrb_q),
    .cfg_ready_pin   (cfg_ready),
    .cfg_ready       (cfg_ready_d),
    .cfg_rvalid      (cfg_rvalid_d),
    .cfg_rdata       (cfg_rdata_d),
    .a_cfg_valid     (a_cfg_valid),
    .a_cfg_write     (a_cfg_write),
    .a_cfg_addr      (a_cfg_addr),
    .a_cfg_wdata     (a_cfg_wdata),
    .a_cfg_wstrb     (a_cfg_wstrb),
    .a_cfg_ready     (a_cfg_ready),
    .a_cfg_rvalid    (a_cfg_rvalid),
    .a_cfg_rdata     (a_cfg_rdata),
    .creq_packet       (packet_event),
    .crsp_return       (return_event),
    .crsp_error        (error_event),
    .crsp_tag_error    (tag_error_event),
    .crsp_length_error (length_error_event),
    .crsp_tag_change   (tag_change_event),
    .out_packet        (packet_acked),
    .out_burst         (burst_acked),
    .out_retry         (retry_valid_q),
    .reasm_free        (reasm_free),
    .pend_avail        (avail),
    .tags_in_use       (tags_in_use),
    .part_id           (part_id_q)
  );

endmodule
