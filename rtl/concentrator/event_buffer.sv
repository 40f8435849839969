// ============================================================================
// event_buffer.sv : 1024-word event buffer over two SRAMs
// ============================================================================

module event_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Builder side
  input  logic        write_en,
  input  logic [9:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        commit_valid,
  input  logic [10:0] commit_pointer,
  output logic [10:0] read_pointer,

  // Uplink side
  output logic        word_valid,
  input  logic        word_pop,
  output logic [31:0] word_data
);

  localparam int          PREFETCH_DEPTH = 4;
  localparam logic [2:0]  PREFETCH_LAST  = 3'd4;

  logic [10:0] committed;
  logic [2:0]  reserved;
  logic        issue;
  logic        popped;
  logic [1:0]  sram_write;
  logic [1:0]  sram_read;
  logic [31:0] sram_data [2];
  logic        read_pending;
  logic        read_select;
  logic [31:0] read_word;
  logic [31:0] captured_data [2];
  logic        captured_valid;
  logic        captured_select;

  // Committed words
  // The builder commits at each trailer, so only whole events are read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed <= '0;
    end else if (commit_valid) begin
      committed <= commit_pointer;
    end
  end

  // Read issue
  // A read is issued only into a reserved prefetch entry, and only below
  // the committed pointer, so it never meets the builder's write address.
  assign popped = word_pop && word_valid;
  assign issue  = (read_pointer != committed) && (reserved < PREFETCH_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      reserved     <= '0;
      read_pending <= 1'b0;
      read_select  <= 1'b0;
    end else begin
      if (issue) begin
        read_pointer <= read_pointer + 11'd1;
      end
      if (issue && !popped) begin
        reserved <= reserved + 3'd1;
      end else if (!issue && popped) begin
        reserved <= reserved - 3'd1;
      end
      read_pending <= issue;
      read_select  <= read_pointer[9];
    end
  end

  // SRAMs, address bit 9 selects the macro
  assign sram_write[0] = write_en && !write_addr[9];
  assign sram_write[1] = write_en && write_addr[9];
  assign sram_read[0]  = issue && !read_pointer[9];
  assign sram_read[1]  = issue && read_pointer[9];

  sram_2p_512x32 u_event_sram_0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_en     (sram_write[0]),
    .write_addr   (write_addr[8:0]),
    .write_data   (write_data),
    .read_en      (sram_read[0]),
    .read_addr    (read_pointer[8:0]),
    .read_checked (sram_read[0]),
    .read_data    (sram_data[0])
  );

  sram_2p_512x32 u_event_sram_1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_en     (sram_write[1]),
    .write_addr   (write_addr[8:0]),
    .write_data   (write_data),
    .read_en      (sram_read[1]),
    .read_addr    (read_pointer[8:0]),
    .read_checked (sram_read[1]),
    .read_data    (sram_data[1])
  );

  // Read data registers at the macro pins
  // The macro's access takes most of the period, so each macro's read data
  // goes straight into its own register and the select follows a cycle later.
  for (genvar index = 0; index < 2; index++) begin : g_capture
    logic        capture_clk;
    logic [31:0] captured;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (read_pending && (read_select == index[0])),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        captured <= '0;
      end else begin
        captured <= sram_data[index];
      end
    end

    assign captured_data[index] = captured;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_valid  <= 1'b0;
      captured_select <= 1'b0;
    end else begin
      captured_valid  <= read_pending;
      captured_select <= read_select;
    end
  end

  // Prefetch for the uplink
  assign read_word = captured_select ? captured_data[1] : captured_data[0];

  sync_fifo #(.WIDTH(32), .DEPTH(PREFETCH_DEPTH)) u_prefetch_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (captured_valid),
    .push_data (read_word),
    .pop       (word_pop),
    .valid     (word_valid),
    .head      (word_data)
  );

endmodule
