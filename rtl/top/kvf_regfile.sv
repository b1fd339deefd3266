// Core-domain register file behind the AHB-Lite bridge. A request is seen through a synchroniser,
// its held address and data are copied, and the access is done in the next cycle, which raises
// the acknowledge with the read data and error held until the request falls. It also runs the
// deregistration command, broadcasts protection-domain writes and counts the port events.
module kvf_regfile
  import kvf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Bridge
  input  logic                      xfer_req,
  input  logic                      xfer_write,
  input  logic [11:0]               xfer_addr,
  input  logic [31:0]               xfer_wdata,
  output logic                      xfer_ack,
  output logic [31:0]               xfer_rdata,
  output logic                      xfer_error,

  // Bank status and commands
  input  logic [NUM_BANKS-1:0]      bank_ready,
  input  logic [NUM_BANKS-1:0]      bank_inv_busy,
  output logic                      all_ready,
  output logic [NUM_BANKS-1:0]      inv_valid,
  output logic [KEYID_W-1:0]        inv_key,
  output logic                      cfg_valid,
  output logic [QUEUE_W-1:0]        cfg_queue,
  output logic [PD_W-1:0]           cfg_pd,

  // Counted events
  input  logic [NUM_CLIENTS-1:0]    sent_ok,
  input  logic [NUM_CLIENTS-1:0]    sent_fault,
  input  logic                      miss_sent,
  input  logic                      fill_accepted
);

  typedef enum logic [1:0] {
    DEREG_IDLE,
    DEREG_START,
    DEREG_RUN
  } dereg_t;

  logic                           request;
  logic                           copied;
  logic                           write;
  logic [11:0]                    addr;
  logic [31:0]                    wdata;
  logic [31:0]                    dereg_key;
  dereg_t                         dereg_state;
  logic [2:0]                     dereg_bank;
  logic                           dereg_busy;
  logic                           bank_busy;
  logic [NUM_QUEUES-1:0][PD_W-1:0] pd;
  logic [31:0]                    ok_count;
  logic [31:0]                    fault_count;
  logic [31:0]                    miss_count;
  logic [31:0]                    fill_count;

  // Decode
  logic        pd_hit;
  logic        read_only;
  logic        mapped;
  logic [31:0] read_data;
  logic        dereg_write;
  logic        pd_write;
  logic        access_error;

  kvf_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xfer_req),
    .q     (request)
  );

  // Copy the bridge's held access once the request is seen
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copied   <= 1'b0;
      xfer_ack <= 1'b0;
    end else begin
      copied <= request & ~xfer_ack & ~copied;
      if (copied) begin
        xfer_ack <= 1'b1;
      end else if (!request) begin
        xfer_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request & ~xfer_ack & ~copied) begin
      write <= xfer_write;
      addr  <= xfer_addr;
      wdata <= xfer_wdata;
    end
  end

  always_comb begin
    pd_hit    = (addr[11:7] == REG_PD_BASE[11:7]);
    read_only = 1'b1;
    mapped    = 1'b1;
    read_data = '0;
    if (pd_hit) begin
      read_only = 1'b0;
      read_data = 32'(pd[addr[6:2]]);
    end else begin
      case (addr)
        REG_ID:          read_data = KVF_ID_VALUE;
        REG_STATUS:      read_data = {30'b0, dereg_busy, all_ready};
        REG_DEREG: begin
          read_only = 1'b0;
          read_data = dereg_key;
        end
        REG_OK_COUNT:    read_data = ok_count;
        REG_FAULT_COUNT: read_data = fault_count;
        REG_MISS_COUNT:  read_data = miss_count;
        REG_FILL_COUNT:  read_data = fill_count;
        default:         mapped = 1'b0;
      endcase
    end
    access_error = ~mapped | (write & read_only) | (write & (addr == REG_DEREG) & dereg_busy);
    dereg_write  = copied & write & ~access_error & (addr == REG_DEREG);
    pd_write     = copied & write & ~access_error & pd_hit;
  end

  always_ff @(posedge clk) begin
    if (copied) begin
      xfer_rdata <= read_data;
      xfer_error <= access_error;
    end
  end

  // Protection domains, with a broadcast to the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pd        <= '0;
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= pd_write;
      if (pd_write) begin
        pd[addr[6:2]] <= wdata[PD_W-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pd_write) begin
      cfg_queue <= addr[6:2];
      cfg_pd    <= wdata[PD_W-1:0];
    end
  end

  // Deregistration: one command to the key's bank, busy until that bank's sweep has ended.
  // Keys with index[23:18] set are invalid anyway, so they send nothing.
  assign bank_busy  = bank_inv_busy[dereg_bank];
  assign dereg_busy = (dereg_state != DEREG_IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dereg_key   <= '0;
      dereg_state <= DEREG_IDLE;
      inv_valid   <= '0;
    end else begin
      inv_valid <= '0;
      if (dereg_write) begin
        dereg_key <= wdata;
        if (wdata[31:26] == '0) begin
          dereg_state            <= DEREG_START;
          inv_valid[wdata[10:8]] <= 1'b1;
        end
      end
      case (dereg_state)
        DEREG_START: begin
          if (bank_busy) begin
            dereg_state <= DEREG_RUN;
          end
        end
        DEREG_RUN: begin
          if (!bank_busy) begin
            dereg_state <= DEREG_IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (dereg_write) begin
      dereg_bank <= wdata[10:8];
      inv_key    <= wdata[25:11];
    end
  end

  // Counters and readiness
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ok_count    <= '0;
      fault_count <= '0;
      miss_count  <= '0;
      fill_count  <= '0;
      all_ready   <= 1'b0;
    end else begin
      ok_count    <= ok_count + 32'(sent_ok[0]) + 32'(sent_ok[1]) + 32'(sent_ok[2]);
      fault_count <= fault_count + 32'(sent_fault[0]) + 32'(sent_fault[1]) + 32'(sent_fault[2]);
      miss_count  <= miss_count + 32'(miss_sent);
      fill_count  <= fill_count + 32'(fill_accepted);
      all_ready   <= &bank_ready;
    end
  end

endmodule
