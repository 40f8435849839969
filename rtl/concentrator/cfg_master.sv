// ============================================================================
// cfg_master.sv : configuration requests, top registers and readback
// ============================================================================

module cfg_master
  import conc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Requests from the downlink
  input  logic             request_valid,
  output logic             request_pop,
  input  logic             request_write,
  input  logic [2:0]       request_target,
  input  logic [7:0]       request_addr,
  input  logic [15:0]      request_data,

  // Partition configuration buses
  output logic [3:0]       sl_cfg_valid,
  output logic [3:0]       sl_cfg_write,
  output logic [3:0][7:0]  sl_cfg_addr,
  output logic [3:0][15:0] sl_cfg_wdata,
  input  logic [3:0]       sl_cfg_rvalid,
  input  logic [3:0][15:0] sl_cfg_rdata,

  // Counter events
  input  logic             count_admitted,
  input  logic             count_withheld,
  input  logic             count_events,
  input  logic             count_truncated,
  input  logic             count_reserved,

  // Settings
  output logic [10:0]      latency,
  output logic [11:0]      orbit,
  output logic             trigger_enable,

  // Readback records
  output logic             readback_valid,
  input  logic             readback_pop,
  output logic [31:0]      readback_word
);

  localparam logic [15:0] ID_VALUE       = 16'hC0DE;
  localparam logic [15:0] NO_ANSWER      = 16'hDEAD;
  localparam int          COUNTERS       = 5;
  localparam logic [5:0]  TIMEOUT_LAST   = 6'd63;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DISPATCH,
    STATE_WAIT,
    STATE_RESPOND
  } state_t;

  state_t                       state;
  logic                         req_write;
  logic [2:0]                   req_target;
  logic [7:0]                   req_addr;
  logic [15:0]                  req_data;
  logic [1:0]                   req_partition;
  logic                         req_is_partition;
  logic [5:0]                   timer;
  logic [15:0]                  answer;
  logic [15:0]                  top_read;
  logic [COUNTERS-1:0]          count_event;
  logic [COUNTERS-1:0][15:0]    counter;
  logic [3:0]                   out_valid;
  logic                         out_write;
  logic [7:0]                   out_addr;
  logic [15:0]                  out_wdata;
  logic [3:0]                   return_rvalid;
  logic [3:0][15:0]             return_rdata;
  logic                         readback_push;
  logic [26:0]                  readback_head;

  // Request register
  assign request_pop = (state == STATE_IDLE) && request_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_write  <= 1'b0;
      req_target <= '0;
      req_addr   <= '0;
      req_data   <= '0;
    end else if (request_pop) begin
      req_write  <= request_write;
      req_target <= request_target;
      req_addr   <= request_addr;
      req_data   <= request_data;
    end
  end

  assign req_partition    = 2'(req_target - 3'd1);
  assign req_is_partition = (req_target >= 3'd1) && (req_target <= 3'd4);

  // Top register read
  always_comb begin
    case (req_addr)
      8'h00:   top_read = ID_VALUE;
      8'h01:   top_read = {5'd0, latency};
      8'h02:   top_read = {4'd0, orbit};
      8'h03:   top_read = {15'd0, trigger_enable};
      8'h10:   top_read = counter[0];
      8'h11:   top_read = counter[1];
      8'h12:   top_read = counter[2];
      8'h13:   top_read = counter[3];
      8'h14:   top_read = counter[4];
      default: top_read = 16'h0000;
    endcase
  end

  // Request sequencer
  // A partition read that gets no answer in 64 cycles is answered with
  // 0xDEAD, and a late answer is ignored since it arrives outside the wait.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= STATE_IDLE;
      timer     <= '0;
      answer    <= '0;
      out_valid <= '0;
      out_write <= 1'b0;
      out_addr  <= '0;
      out_wdata <= '0;
    end else begin
      out_valid <= '0;
      case (state)
        STATE_IDLE: begin
          if (request_valid) begin
            state <= STATE_DISPATCH;
          end
        end

        STATE_DISPATCH: begin
          out_write <= req_write;
          out_addr  <= req_addr;
          out_wdata <= req_data;
          timer     <= '0;
          if (req_target == TARGET_TOP) begin
            answer <= top_read;
            state  <= req_write ? STATE_IDLE : STATE_RESPOND;
          end else if (req_is_partition) begin
            out_valid[req_partition] <= 1'b1;
            state                    <= req_write ? STATE_IDLE : STATE_WAIT;
          end else if ((req_target == TARGET_BROADCAST) && req_write) begin
            out_valid <= 4'hF;
            state     <= STATE_IDLE;
          end else begin
            answer <= NO_ANSWER;
            state  <= STATE_RESPOND;
          end
        end

        STATE_WAIT: begin
          timer <= timer + 6'd1;
          if (return_rvalid[req_partition]) begin
            answer <= return_rdata[req_partition];
            state  <= STATE_RESPOND;
          end else if (timer == TIMEOUT_LAST) begin
            answer <= NO_ANSWER;
            state  <= STATE_RESPOND;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Top registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency        <= LATENCY_DEFAULT;
      orbit          <= ORBIT_DEFAULT;
      trigger_enable <= 1'b1;
    end else if ((state == STATE_DISPATCH) && (req_target == TARGET_TOP) && req_write) begin
      case (req_addr)
        8'h01:   latency <= req_data[10:0];
        8'h02:   orbit <= req_data[11:0];
        8'h03:   trigger_enable <= req_data[0];
        default: ;
      endcase
    end
  end

  // Saturating counters
  assign count_event = {count_reserved, count_truncated, count_events, count_withheld, count_admitted};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[index] <= '0;
      end else if (count_event[index] && (counter[index] != 16'hFFFF)) begin
        counter[index] <= counter[index] + 16'd1;
      end
    end
  end

  // Partition stations, one each way
  register_station #(.WIDTH(26)) u_cfg_station_0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  ({out_valid[0], out_write, out_addr, out_wdata}),
    .out_data ({sl_cfg_valid[0], sl_cfg_write[0], sl_cfg_addr[0], sl_cfg_wdata[0]})
  );

  register_station #(.WIDTH(26)) u_cfg_station_1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  ({out_valid[1], out_write, out_addr, out_wdata}),
    .out_data ({sl_cfg_valid[1], sl_cfg_write[1], sl_cfg_addr[1], sl_cfg_wdata[1]})
  );

  register_station #(.WIDTH(26)) u_cfg_station_2 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  ({out_valid[2], out_write, out_addr, out_wdata}),
    .out_data ({sl_cfg_valid[2], sl_cfg_write[2], sl_cfg_addr[2], sl_cfg_wdata[2]})
  );

  register_station #(.WIDTH(26)) u_cfg_station_3 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  ({out_valid[3], out_write, out_addr, out_wdata}),
    .out_data ({sl_cfg_valid[3], sl_cfg_write[3], sl_cfg_addr[3], sl_cfg_wdata[3]})
  );

  register_station #(.WIDTH(17)) u_cfg_return_station_0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  ({sl_cfg_rvalid[0], sl_cfg_rdata[0]}),
    .out_data ({return_rvalid[0], return_rdata[0]})
  );

  register_station #(.WIDTH(17)) u_cfg_return_station_1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  ({sl_cfg_rvalid[1], sl_cfg_rdata[1]}),
    .out_data ({return_rvalid[1], return_rdata[1]})
  );

  register_station #(.WIDTH(17)) u_cfg_return_station_2 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  ({sl_cfg_rvalid[2], sl_cfg_rdata[2]}),
    .out_data ({return_rvalid[2], return_rdata[2]})
  );

  register_station #(.WIDTH(17)) u_cfg_return_station_3 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  ({sl_cfg_rvalid[3], sl_cfg_rdata[3]}),
    .out_data ({return_rvalid[3], return_rdata[3]})
  );

  // Readback FIFO
  // A record that finds four records waiting is dropped by the FIFO.
  assign readback_push = (state == STATE_RESPOND);

  sync_fifo #(.WIDTH(27), .DEPTH(4)) u_readback_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (readback_push),
    .push_data ({req_target, req_addr, answer}),
    .pop       (readback_pop),
    .valid     (readback_valid),
    .head      (readback_head)
  );

  assign readback_word = {TYPE_READBACK, readback_head};

endmodule
