// Partition configuration

module part_cfg
  import wrangell_part_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Configuration bus, after the pin registers
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  input  logic        cfg_ready_pin,
  output logic        cfg_ready,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,

  // Ingress side registers
  output logic        a_cfg_valid,
  output logic        a_cfg_write,
  output logic [8:0]  a_cfg_addr,
  output logic [31:0] a_cfg_wdata,
  output logic [3:0]  a_cfg_wstrb,
  input  logic        a_cfg_ready,
  input  logic        a_cfg_rvalid,
  input  logic [31:0] a_cfg_rdata,

  // Events and status
  input  logic        creq_packet,
  input  logic        crsp_return,
  input  logic        crsp_error,
  input  logic        crsp_tag_error,
  input  logic        crsp_length_error,
  input  logic        crsp_tag_change,
  input  logic        out_packet,
  input  logic        out_burst,
  input  logic        out_retry,
  input  logic [6:0]  reasm_free,
  input  logic [6:0]  pend_avail,
  input  logic [5:0]  tags_in_use,
  input  logic [1:0]  part_id
);

  localparam logic [11:0] OWN_BASE           = 12'h180;
  localparam logic [11:0] CREQ_PACKETS       = 12'h180;
  localparam logic [11:0] CRSP_RETURNS       = 12'h184;
  localparam logic [11:0] CRSP_ERRORS        = 12'h188;
  localparam logic [11:0] CRSP_TAG_ERRORS    = 12'h18C;
  localparam logic [11:0] CRSP_LENGTH_ERRORS = 12'h190;
  localparam logic [11:0] CRSP_TAG_CHANGES   = 12'h194;
  localparam logic [11:0] OUT_PACKETS        = 12'h198;
  localparam logic [11:0] OUT_BURSTS         = 12'h19C;
  localparam logic [11:0] OUT_RETRIES        = 12'h1A0;
  localparam logic [11:0] STATUS             = 12'h1F0;
  localparam logic [11:0] CONFIG             = 12'h1F4;
  localparam int          COUNTERS           = 9;

  logic        ready_seen;
  logic        accept;
  logic        busy;
  logic        forward;
  logic        forward_wait;
  logic        own_reply;
  logic [31:0] own_rdata;
  logic [31:0] own_value;
  logic [11:0] word_addr;

  logic [COUNTERS-1:0] events;
  logic [31:0] counter [COUNTERS];

  // Take a request that met a high ready at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= cfg_ready_pin;
    end
  end

  assign accept = cfg_valid & ready_seen & ~busy;
  assign cfg_ready = ~busy & ~accept;

  // Pass the lower addresses to the ingress side and wait for its reply
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      forward <= 1'b0;
      forward_wait <= 1'b0;
      own_reply <= 1'b0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
      end else if (cfg_rvalid) begin
        busy <= 1'b0;
      end
      if (accept & (cfg_addr < OWN_BASE)) begin
        forward <= 1'b1;
      end else if (a_cfg_ready) begin
        forward <= 1'b0;
      end
      if (forward & a_cfg_ready) begin
        forward_wait <= 1'b1;
      end else if (a_cfg_rvalid) begin
        forward_wait <= 1'b0;
      end
      own_reply <= accept & (cfg_addr >= OWN_BASE);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      a_cfg_write <= cfg_write;
      a_cfg_addr <= cfg_addr[8:0];
      a_cfg_wdata <= cfg_wdata;
      a_cfg_wstrb <= cfg_wstrb;
      own_rdata <= cfg_write ? '0 : own_value;
    end
  end

  assign a_cfg_valid = forward;

  // Decode the own registers by word; writes to them are ignored and answer 0
  assign word_addr = {cfg_addr[11:2], 2'b00};

  always_comb begin
    case (word_addr)
      CREQ_PACKETS:       own_value = counter[0];
      CRSP_RETURNS:       own_value = counter[1];
      CRSP_ERRORS:        own_value = counter[2];
      CRSP_TAG_ERRORS:    own_value = counter[3];
      CRSP_LENGTH_ERRORS: own_value = counter[4];
      CRSP_TAG_CHANGES:   own_value = counter[5];
      OUT_PACKETS:        own_value = counter[6];
      OUT_BURSTS:         own_value = counter[7];
      OUT_RETRIES:        own_value = counter[8];
      STATUS:             own_value = {10'd0, tags_in_use, 1'b0, pend_avail, 1'b0, reasm_free};
      CONFIG:             own_value = {18'd0, 6'(IN_FLIGHT), 6'd0, part_id};
      default:            own_value = '0;
    endcase
  end

  // Reply once for every request
  assign cfg_rvalid = own_reply | (forward_wait & a_cfg_rvalid);
  assign cfg_rdata = own_reply ? own_rdata : a_cfg_rdata;

  // Count events
  assign events = {out_retry, out_burst, out_packet, crsp_tag_change, crsp_length_error, crsp_tag_error, crsp_error,
                   crsp_return, creq_packet};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] <= '0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] <= counter[i] + 32'(events[i]);
      end
    end
  end

endmodule
