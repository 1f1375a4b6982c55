module pfe_cfg_mgmt (
  input  logic        clk,
  input  logic        reset,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        request,
  output logic        hold_we,
  output logic [11:2] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_read_data
);

  typedef enum logic [1:0] {
    STATE_WAIT,
    STATE_IDLE,
    STATE_REQUEST,
    STATE_ACK
  } state_t;

  // port input registers
  logic        req_q;
  logic        we_q;
  logic [11:2] addr_q;
  logic [31:0] wdata_q;
  logic [1:0]  unused_addr_bits;

  assign unused_addr_bits = cfg_addr[1:0];

  // the request is sampled in reset too, so that a request dropped during a reset counts as low after it
  always_ff @(posedge clk) begin
    req_q <= cfg_req;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      we_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
    end else begin
      we_q <= cfg_we;
      addr_q <= cfg_addr[11:2];
      wdata_q <= cfg_wdata;
    end
  end

  // acknowledge from the core
  logic ack_sync;

  pfe_sync_bit u_ack_sync (
    .clk  (clk),
    .reset(reset),
    .d    (core_ack),
    .q    (ack_sync)
  );

  // four-phase handshake
  state_t state;
  logic   take;

  assign take = (state == STATE_IDLE) && req_q && !ack_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_WAIT;
      request <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      case (state)
        // a request held through a reset is taken only after the master has lowered it
        STATE_WAIT: begin
          if (!req_q && !ack_sync) begin
            state <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (take) begin
            request <= 1'b1;
            state <= STATE_REQUEST;
          end
        end
        STATE_REQUEST: begin
          if (ack_sync) begin
            request <= 1'b0;
            cfg_ack <= 1'b1;
            cfg_rdata <= core_read_data;
            state <= STATE_ACK;
          end
        end
        default: begin
          if (!req_q) begin
            cfg_ack <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // hold registers keep no reset, so that a reset here never tears an access the core is making
  always_ff @(posedge clk) begin
    if (take) begin
      hold_we <= we_q;
      hold_addr <= addr_q;
      hold_wdata <= wdata_q;
    end
  end

`ifndef SYNTHESIS
  // the checks start once a reset has been seen
  pfe_reset_seen u_reset_seen (.clk(clk), .reset(reset), .seen());

  // A request held over an edge keeps its access. The copies below hold the edge before, and are
  // loaded before the check starts, since the seen flag rises only at an edge of its own.
  logic        request_q;
  logic [42:0] hold_q;

  always @(posedge clk) begin
    request_q <= request;
    hold_q <= {hold_we, hold_addr, hold_wdata};
  end

  always @(posedge clk) if (reset === 1'b0 && u_reset_seen.seen) assert (!(request && request_q) || ({hold_we, hold_addr, hold_wdata} == hold_q));
`endif

endmodule
