// ============================================================================
// async_fifo.sv : eight-word clock-crossing FIFO with Gray pointers
// ============================================================================

module async_fifo #(
  parameter int WIDTH             = 32,
  parameter int READ_SYNC_STAGES  = 2
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  input  logic             read_pop,
  output logic [WIDTH-1:0] read_data,
  input  logic             scan_en
);

  localparam int DEPTH = 8;

  logic [WIDTH-1:0] words [DEPTH];
  logic [3:0]       write_bin;
  logic [3:0]       write_gray;
  logic [3:0]       read_bin;
  logic [3:0]       read_gray;
  logic [3:0]       read_gray_at_write;
  logic [3:0]       write_gray_at_read;
  logic             push;
  logic             pop;
  logic [3:0]       write_bin_next;
  logic [3:0]       read_bin_next;

  // Write side
  assign push           = write_valid && write_ready;
  assign write_bin_next = write_bin + 4'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  assign write_ready = write_rst_n
                    && (write_gray != {~read_gray_at_write[3:2], read_gray_at_write[1:0]});

  // Storage, one gated clock per word
  // The words clear with the read side, which alone reads them, so a word
  // never clears while the read side can take it. The write side is in
  // reset, or has not yet pushed, whenever that reset changes.
  for (genvar index = 0; index < DEPTH; index++) begin : g_word
    logic word_clk;
    logic word_load;

    assign word_load = push && (write_bin[2:0] == index[2:0]);

    clock_gate u_gate (
      .clk       (write_clk),
      .enable    (word_load),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge word_clk or negedge read_rst_n) begin
      if (!read_rst_n) begin
        word <= '0;
      end else begin
        word <= write_data;
      end
    end

    assign words[index] = word;
  end

  // Pointer crossings
  synchronizer #(.WIDTH(4)) u_read_to_write (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_at_write)
  );

  synchronizer #(.WIDTH(4), .STAGES(READ_SYNC_STAGES)) u_write_to_read (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_at_read)
  );

  // Read side
  assign read_valid    = (read_gray != write_gray_at_read);
  assign pop           = read_valid && read_pop;
  assign read_bin_next = read_bin + 4'd1;
  assign read_data     = words[read_bin[2:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_bin  <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

endmodule
