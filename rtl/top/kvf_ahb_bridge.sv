// AHB-Lite slave in the fabric domain. Every access is held in flops and handed to the core
// domain by a four-phase request and acknowledge, each synchronised on the far side; the data
// phase waits with hreadyout low until the acknowledge returns. Format errors and any access
// while the core domain is in reset end at once with the two-cycle ERROR response.
module kvf_ahb_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sync_n,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic        transfer,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // Core side
  input  logic        core_rst_n,
  output logic        xfer_req,
  output logic        xfer_write,
  output logic [11:0] xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata,
  input  logic        xfer_error
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    DRAIN,
    WAIT_ACK,
    RESPOND,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t     state;
  logic       start;
  logic [2:0] size;
  logic       ack;
  logic       core_up;
  logic       bad_format;
  logic       error;
  logic       ready_q;
  logic       resp_q;

  // Not reset with the bridge, so that the core side's acknowledge and reset
  // are already known when the bridge leaves reset
  kvf_sync #(
    .STAGES (2),
    .WIDTH  (2)
  ) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({xfer_ack, core_rst_n}),
    .q     ({ack, core_up})
  );

  // Address phase, taken only in a cycle that ends a transfer of ours or none
  assign start      = hsel & transfer & hready & ((state == IDLE) | (state == ERROR_LAST));
  assign bad_format = (size != 3'd2) | (xfer_addr[1:0] != 2'b00);

  always_ff @(posedge clk) begin
    if (start) begin
      xfer_addr  <= haddr;
      xfer_write <= hwrite;
      size       <= hsize;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DATA) begin
      xfer_wdata <= hwdata;
    end
  end

  // The control flops are reset asynchronously from a fabric-domain copy of the synchronised reset,
  // which falls an edge after the synchroniser's output. That output itself holds the response
  // ready and OKAY from the fall of the reset pin until the bridge leaves reset.
  assign hreadyout = ready_q | ~rst_sync_n;
  assign hresp     = resp_q & rst_sync_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= IDLE;
      xfer_req <= 1'b0;
      ready_q  <= 1'b1;
      resp_q   <= 1'b0;
    end else begin
      case (state)
        IDLE, ERROR_LAST: begin
          resp_q <= 1'b0;
          if (start) begin
            state   <= DATA;
            ready_q <= 1'b0;
          end else begin
            state   <= IDLE;
            ready_q <= 1'b1;
          end
        end
        DATA: begin
          if (bad_format || !core_up) begin
            state  <= ERROR_FIRST;
            resp_q <= 1'b1;
          end else if (ack) begin
            state <= DRAIN;
          end else begin
            state    <= WAIT_ACK;
            xfer_req <= 1'b1;
          end
        end
        // The previous access's acknowledge has not fallen yet
        DRAIN: begin
          if (!core_up) begin
            state  <= ERROR_FIRST;
            resp_q <= 1'b1;
          end else if (!ack) begin
            state    <= WAIT_ACK;
            xfer_req <= 1'b1;
          end
        end
        WAIT_ACK: begin
          if (!core_up) begin
            state    <= ERROR_FIRST;
            xfer_req <= 1'b0;
            resp_q   <= 1'b1;
          end else if (ack) begin
            state    <= RESPOND;
            xfer_req <= 1'b0;
          end
        end
        RESPOND: begin
          if (error) begin
            state  <= ERROR_FIRST;
            resp_q <= 1'b1;
          end else begin
            state   <= IDLE;
            ready_q <= 1'b1;
          end
        end
        ERROR_FIRST: begin
          state   <= ERROR_LAST;
          ready_q <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Result held by the core side, taken with the acknowledge
  always_ff @(posedge clk) begin
    if (state == WAIT_ACK && ack) begin
      hrdata <= xfer_rdata;
      error  <= xfer_error;
    end
  end

endmodule
