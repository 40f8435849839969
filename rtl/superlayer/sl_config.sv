// ============================================================================
// sl_config.sv : partition registers and error counters
// ============================================================================

module sl_config
  import sl_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cfg_valid,
  input  logic                   cfg_write,
  input  logic [7:0]             cfg_addr,
  input  logic [15:0]            cfg_wdata,
  output logic                   cfg_rvalid,
  output logic [15:0]            cfg_rdata,
  output logic [4:0]             window_length,
  output logic [9:0]             t0,
  output logic [9:0]             tmax,
  output logic [5:0]             tolerance,
  output logic [11:0]            orbit,
  output logic [LAYER_COUNT-1:0] layer_enable,
  input  logic [LAYER_COUNT-1:0] late_event,
  input  logic [LAYER_COUNT-1:0] overflow_event,
  input  logic [LAYER_COUNT-1:0] lag_event,
  input  logic [LAYER_COUNT-1:0] hit_event,
  input  logic                   candidate_loss_event,
  input  logic                   truncated_event
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0] ADDR_WINDOW     = 8'h00;
  localparam logic [7:0] ADDR_T0         = 8'h01;
  localparam logic [7:0] ADDR_TMAX       = 8'h02;
  localparam logic [7:0] ADDR_TOLERANCE  = 8'h03;
  localparam logic [7:0] ADDR_ORBIT      = 8'h04;
  localparam logic [7:0] ADDR_LAYER_MASK = 8'h05;
  localparam logic [7:0] ADDR_LATE       = 8'h10;
  localparam logic [7:0] ADDR_OVERFLOW   = 8'h14;
  localparam logic [7:0] ADDR_LAG        = 8'h18;
  localparam logic [7:0] ADDR_CAND_LOSS  = 8'h1C;
  localparam logic [7:0] ADDR_TRUNCATED  = 8'h1D;
  localparam logic [7:0] ADDR_HITS       = 8'h20;

  localparam int COUNTERS = 18;

  // ==========================================================================
  // Request register at the pins
  // ==========================================================================

  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [11:0] request_data;
  logic [3:0]  unused_wdata_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_addr  <= '0;
      request_data  <= '0;
    end else begin
      request_valid <= cfg_valid;
      request_write <= cfg_write;
      request_addr  <= cfg_addr;
      request_data  <= cfg_wdata[11:0];
    end
  end

  assign unused_wdata_high = cfg_wdata[15:12];

  // ==========================================================================
  // Settings
  // ==========================================================================

  logic write;

  assign write = request_valid && request_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_length <= conc_pkg::WINDOW_DEFAULT;
      t0            <= '0;
      tmax          <= conc_pkg::TMAX_DEFAULT;
      tolerance     <= conc_pkg::TOLERANCE_DEFAULT;
      orbit         <= conc_pkg::ORBIT_DEFAULT;
      layer_enable  <= '1;
    end else if (write) begin
      case (request_addr)
        ADDR_WINDOW:     window_length <= request_data[4:0];
        ADDR_T0:         t0            <= request_data[9:0];
        ADDR_TMAX:       tmax          <= request_data[9:0];
        ADDR_TOLERANCE:  tolerance     <= request_data[5:0];
        ADDR_ORBIT:      orbit         <= request_data[11:0];
        ADDR_LAYER_MASK: layer_enable  <= request_data[LAYER_COUNT-1:0];
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [COUNTERS-1:0]        count_event;
  logic [COUNTERS-1:0][15:0]  counter;

  assign count_event = {hit_event, truncated_event, candidate_loss_event,
                        lag_event, overflow_event, late_event};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[index] <= '0;
      end else if (count_event[index] && (counter[index] != 16'hFFFF)) begin
        counter[index] <= counter[index] + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    case (request_addr)
      ADDR_WINDOW:     read_value = {11'd0, window_length};
      ADDR_T0:         read_value = {6'd0, t0};
      ADDR_TMAX:       read_value = {6'd0, tmax};
      ADDR_TOLERANCE:  read_value = {10'd0, tolerance};
      ADDR_ORBIT:      read_value = {4'd0, orbit};
      ADDR_LAYER_MASK: read_value = {12'd0, layer_enable};
      ADDR_CAND_LOSS:  read_value = counter[12];
      ADDR_TRUNCATED:  read_value = counter[13];
      default: begin
        if (request_addr[7:2] == ADDR_LATE[7:2]) begin
          read_value = counter[{3'd0, request_addr[1:0]}];
        end else if (request_addr[7:2] == ADDR_OVERFLOW[7:2]) begin
          read_value = counter[5'd4 + {3'd0, request_addr[1:0]}];
        end else if (request_addr[7:2] == ADDR_LAG[7:2]) begin
          read_value = counter[5'd8 + {3'd0, request_addr[1:0]}];
        end else if (request_addr[7:2] == ADDR_HITS[7:2]) begin
          read_value = counter[5'd14 + {3'd0, request_addr[1:0]}];
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata  <= '0;
    end else begin
      cfg_rvalid <= request_valid && !request_write;
      if (request_valid && !request_write) begin
        cfg_rdata <= read_value;
      end
    end
  end

endmodule
