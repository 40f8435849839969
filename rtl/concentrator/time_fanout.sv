// ============================================================================
// time_fanout.sv : time stream stations to the four partitions
// ============================================================================

module time_fanout (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             time_valid,
  input  logic [11:0]      time_t,
  input  logic [11:0]      time_bx,
  input  logic [11:0]      time_bx_prev,
  input  logic             time_trigger,
  input  logic [11:0]      time_trig_t,
  input  logic [11:0]      time_trig_bx,
  output logic [3:0]       sl_time_valid,
  output logic [3:0][11:0] sl_time_t,
  output logic [3:0][11:0] sl_time_bx,
  output logic [3:0][11:0] sl_time_bx_prev,
  output logic [3:0]       sl_time_trigger,
  output logic [3:0][11:0] sl_time_trig_t,
  output logic [3:0][11:0] sl_time_trig_bx
);

  localparam int ENTRY_BITS = 62;

  logic [ENTRY_BITS-1:0]      entry;
  logic [3:0][ENTRY_BITS-1:0] station_entry;

  assign entry = {time_valid, time_t, time_bx, time_bx_prev, time_trigger, time_trig_t, time_trig_bx};

  // One station under each partition
  register_station #(.WIDTH(ENTRY_BITS)) u_time_station_0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  (entry),
    .out_data (station_entry[0])
  );

  register_station #(.WIDTH(ENTRY_BITS)) u_time_station_1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  (entry),
    .out_data (station_entry[1])
  );

  register_station #(.WIDTH(ENTRY_BITS)) u_time_station_2 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  (entry),
    .out_data (station_entry[2])
  );

  register_station #(.WIDTH(ENTRY_BITS)) u_time_station_3 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  (entry),
    .out_data (station_entry[3])
  );

  // Field split
  for (genvar sl = 0; sl < 4; sl++) begin : g_split
    assign sl_time_valid[sl]   = station_entry[sl][61];
    assign sl_time_t[sl]       = station_entry[sl][60:49];
    assign sl_time_bx[sl]      = station_entry[sl][48:37];
    assign sl_time_bx_prev[sl] = station_entry[sl][36:25];
    assign sl_time_trigger[sl] = station_entry[sl][24];
    assign sl_time_trig_t[sl]  = station_entry[sl][23:12];
    assign sl_time_trig_bx[sl] = station_entry[sl][11:0];
  end

endmodule
