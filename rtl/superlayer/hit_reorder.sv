// ============================================================================
// hit_reorder.sv : sorts a layer's hits into crossing order
// ============================================================================

module hit_reorder
  import sl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hit_valid,
  input  logic [31:0] hit_word,
  input  logic [11:0] time_reference,
  output logic [3:0]  count,
  output logic        release_valid,
  output logic [31:0] release_word,
  output logic [11:0] released_to
);

  localparam int DEPTH = REORDER_DEPTH;

  logic [DEPTH-1:0][31:0] entries;
  logic [DEPTH-1:0]       not_later;
  logic [DEPTH-1:0]       not_later_above;
  logic [DEPTH-1:0]       not_later_below;
  logic [DEPTH-1:0][31:0] word_above;
  logic [DEPTH-1:0][31:0] word_below;
  logic [11:0]            head_distance;
  logic [11:0]            new_distance;
  logic                   new_released;

  // ==========================================================================
  // Insertion point
  // ==========================================================================

  // Equal times count as not later, so arrival order is kept. Every hit in
  // the stage lies within a few crossings of the new one, so the low six
  // bits of the time are enough to order them.
  for (genvar index = 0; index < DEPTH; index++) begin : g_compare
    logic [5:0] distance;

    assign distance         = entries[index][20:15] - hit_word[20:15];
    assign not_later[index] = (count > 4'(index)) && (distance[5] || (distance == 6'd0));
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_neighbour
    if (index == DEPTH - 1) begin : g_last
      assign not_later_above[index] = 1'b0;
      assign word_above[index]      = entries[index];
    end else begin : g_inner
      assign not_later_above[index] = not_later[index + 1];
      assign word_above[index]      = entries[index + 1];
    end
    if (index == 0) begin : g_first
      assign not_later_below[index] = 1'b1;
      assign word_below[index]      = hit_word;
    end else begin : g_other
      assign not_later_below[index] = not_later[index - 1];
      assign word_below[index]      = entries[index - 1];
    end
  end

  // ==========================================================================
  // Release of the head
  // ==========================================================================

  assign head_distance = time_reference - entries[0][26:15];
  assign release_valid = (count != 4'd0)
                      && !head_distance[11]
                      && (head_distance >= 12'(RELEASE_DISTANCE));
  assign release_word  = entries[0];

  assign new_distance = time_reference - hit_word[26:15];
  assign new_released = hit_valid
                     && !new_distance[11]
                     && (new_distance >= 12'(RELEASE_DISTANCE));

  // ==========================================================================
  // Entry update
  // ==========================================================================

  // Each entry has its own gate, so an entry that keeps its word needs no
  // path back to itself
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        load;
    logic [31:0] next_word;
    logic [31:0] word;
    logic        entry_clk;

    always_comb begin
      if (release_valid) begin
        load      = !hit_valid || not_later[index] || (index == 0);
        next_word = (!hit_valid || not_later_above[index]) ? word_above[index] : hit_word;
      end else begin
        load      = hit_valid && !not_later[index];
        next_word = not_later_below[index] ? hit_word : word_below[index];
      end
    end

    clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= next_word;
      end
    end

    assign entries[index] = word;
  end

  // Released time
  // It moves only in a cycle with nothing left to release, because at most
  // one hit leaves a cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count       <= '0;
      released_to <= '0;
    end else begin
      count <= count + {3'd0, hit_valid} - {3'd0, release_valid};
      if (!release_valid && !new_released) begin
        released_to <= time_reference - 12'(RELEASE_DISTANCE);
      end
    end
  end

endmodule
