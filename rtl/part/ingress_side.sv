// Partition ingress side

module ingress_side
  import wrangell_part_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                in_valid,
  input  word_t               in_data,
  input  chan_t               in_chan,
  input  logic                in_sop,
  input  logic                in_eop,
  input  logic                in_burst_end,
  input  word_bytes_t         in_bytes,
  input  logic                in_error,
  input  logic                in_abort,

  output logic [CHANNELS-1:0] fc_req_xoff,
  input  logic [CHANNELS-1:0] cap_full,
  input  logic [CHANNELS-1:0] view_xoff,

  input  logic                a_cfg_valid,
  input  logic                a_cfg_write,
  input  logic [8:0]          a_cfg_addr,
  input  logic [31:0]         a_cfg_wdata,
  input  logic [3:0]          a_cfg_wstrb,
  output logic                a_cfg_ready,
  output logic                a_cfg_rvalid,
  output logic [31:0]         a_cfg_rdata,

  output logic                pkt_valid,
  output chan_t               pkt_chan,
  output chunk_t              pkt_head,
  output pkt_bytes_t          pkt_bytes,
  output seq_t                pkt_seq,
  output handle_t             pkt_handle,

  input  logic                rd_req,
  input  chunk_t              rd_chunk,
  input  word_index_t         rd_word,
  output logic                rd_grant,
  output logic                rd_valid,
  output word_t               rd_data,

  input  chunk_t              lk_chunk,
  output chunk_t              lk_next,

  input  logic                free_valid,
  input  chunk_t              free_chunk,

  output logic [6:0]          a_free_chunks
);

  logic                offer_valid;
  chunk_t              offer_chunk;
  logic                take;
  chan_t               op_chan;
  logic                take_parity;
  logic                link_valid;
  chunk_t              link_from;
  logic                drop_valid;
  logic                drop_parity;
  logic                done_valid;
  logic                done_parity;
  logic                abort;

  logic                wr_valid;
  chunk_t              wr_chunk;
  word_index_t         wr_word;
  word_t               wr_data;

  logic [CHANNELS-1:0] open_channels;
  logic                start_valid;
  chan_t               start_chan;
  logic                finish_valid;
  logic [3:0]          finish_chunks;

  ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_chan       (in_chan),
    .in_sop        (in_sop),
    .in_eop        (in_eop),
    .in_burst_end  (in_burst_end),
    .in_bytes      (in_bytes),
    .in_error      (in_error),
    .in_abort      (in_abort),
    .a_cfg_valid   (a_cfg_valid),
    .a_cfg_write   (a_cfg_write),
    .a_cfg_addr    (a_cfg_addr),
    .a_cfg_wdata   (a_cfg_wdata),
    .a_cfg_wstrb   (a_cfg_wstrb),
    .a_cfg_ready   (a_cfg_ready),
    .a_cfg_rvalid  (a_cfg_rvalid),
    .a_cfg_rdata   (a_cfg_rdata),
    .offer_valid   (offer_valid),
    .offer_chunk   (offer_chunk),
    .take          (take),
    .op_chan       (op_chan),
    .take_parity   (take_parity),
    .link_valid    (link_valid),
    .link_from     (link_from),
    .drop_valid    (drop_valid),
    .drop_parity   (drop_parity),
    .done_valid    (done_valid),
    .done_parity   (done_parity),
    .abort         (abort),
    .wr_valid      (wr_valid),
    .wr_chunk      (wr_chunk),
    .wr_word       (wr_word),
    .wr_data       (wr_data),
    .pkt_valid     (pkt_valid),
    .pkt_chan      (pkt_chan),
    .pkt_head      (pkt_head),
    .pkt_bytes     (pkt_bytes),
    .pkt_seq       (pkt_seq),
    .pkt_handle    (pkt_handle),
    .open_channels (open_channels),
    .start_valid   (start_valid),
    .start_chan    (start_chan),
    .finish_valid  (finish_valid),
    .finish_chunks (finish_chunks)
  );

  reasm_alloc u_alloc (
    .clk         (clk),
    .rst_n       (rst_n),
    .offer_valid (offer_valid),
    .offer_chunk (offer_chunk),
    .take        (take),
    .op_chan     (op_chan),
    .take_parity (take_parity),
    .link_valid  (link_valid),
    .link_from   (link_from),
    .drop_valid  (drop_valid),
    .drop_parity (drop_parity),
    .done_valid  (done_valid),
    .done_parity (done_parity),
    .abort       (abort),
    .free_valid  (free_valid),
    .free_chunk  (free_chunk),
    .lk_chunk    (lk_chunk),
    .lk_next     (lk_next),
    .free_count  (a_free_chunks)
  );

  reasm_buffer u_buffer (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .wr_valid (wr_valid),
    .wr_chunk (wr_chunk),
    .wr_word  (wr_word),
    .wr_data  (wr_data),
    .rd_req   (rd_req),
    .rd_chunk (rd_chunk),
    .rd_word  (rd_word),
    .rd_grant (rd_grant),
    .rd_valid (rd_valid),
    .rd_data  (rd_data)
  );

  admission u_admission (
    .clk           (clk),
    .rst_n         (rst_n),
    .open_channels (open_channels),
    .start_valid   (start_valid),
    .start_chan    (start_chan),
    .finish_valid  (finish_valid),
    .finish_chan   (pkt_chan),
    .finish_chunks (finish_chunks),
    .free_valid    (free_valid),
    .cap_full      (cap_full),
    .view_xoff     (view_xoff),
    .fc_req_xoff   (fc_req_xoff)
  );

endmodule
