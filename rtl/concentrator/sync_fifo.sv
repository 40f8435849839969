// ============================================================================
// sync_fifo.sv : single-clock FIFO with clock-gated words
// ============================================================================

module sync_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] head
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]   words [DEPTH];
  logic [ADDR_BITS:0] write_ptr;
  logic [ADDR_BITS:0] read_ptr;
  logic               full;
  logic               write;
  logic               read;

  // Pointers
  assign valid = (write_ptr != read_ptr);
  assign full  = (write_ptr[ADDR_BITS] != read_ptr[ADDR_BITS])
              && (write_ptr[ADDR_BITS-1:0] == read_ptr[ADDR_BITS-1:0]);
  assign write = push && !full;
  assign read  = pop && valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (write) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (read) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  // Storage, one gated clock per word
  for (genvar index = 0; index < DEPTH; index++) begin : g_word
    logic             word_clk;
    logic             word_load;
    logic [WIDTH-1:0] word;

    assign word_load = write && (write_ptr[ADDR_BITS-1:0] == index[ADDR_BITS-1:0]);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (word_load),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= push_data;
      end
    end

    assign words[index] = word;
  end

  assign head = words[read_ptr[ADDR_BITS-1:0]];

endmodule
