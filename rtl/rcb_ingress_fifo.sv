// One ingress port's four-beat FIFO. The oldest beat always sits in a fixed head register, so
// the allocator sees it straight from flops. The three beats behind it live in a small circular
// store, and a beat that finds the head free, or being popped with nothing stored, goes straight
// into the head.
module rcb_ingress_fifo
  import rcb_pkg::*;
(
  input  logic  clk,
  input  logic  reset,
  input  logic  reset_next,
  input  logic  scan_enable,
  input  logic  in_valid,
  output logic  in_ready,
  input  beat_t in_beat,
  input  logic  accept_open,
  output logic  head_valid,
  output beat_t head_beat,
  input  logic  pop,
  output logic  empty
);

  localparam int STORE_DEPTH = FIFO_DEPTH - 1;

  logic push;
  logic store_write;
  logic store_advance;
  logic head_load;
  logic store_occupied;
  logic [1:0] stored;
  logic [1:0] stored_next;
  logic head_valid_next;
  logic [STORE_DEPTH-1:0] write_select;
  logic [STORE_DEPTH-1:0] read_select;
  logic [STORE_DEPTH-1:0] entry_load;
  logic head_clk;
  beat_t entry [STORE_DEPTH];
  beat_t store_out;
  beat_t head_next;

  // Push and pop
  assign push = in_valid && in_ready;
  assign store_occupied = stored != 2'd0;
  assign store_write = push && head_valid;

  // Every push behind an occupied head writes the store, also when a pop with an empty store
  // sends the beat straight into the head. This keeps pop, which comes from the grant, out of
  // the store's load enables. Both pointers move then, and the store stays empty.
  assign store_advance = pop && (store_occupied || push);
  assign head_load = store_advance || (push && !head_valid);
  assign head_valid_next = head_load || (head_valid && !pop);
  assign stored_next = stored + 2'(store_write) - 2'(store_advance);

  // Control registers
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      stored <= 2'd0;
      write_select <= STORE_DEPTH'(1);
      read_select <= STORE_DEPTH'(1);
      in_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      stored <= stored_next;
      if (store_write) begin
        write_select <= {write_select[STORE_DEPTH-2:0], write_select[STORE_DEPTH-1]};
      end
      if (store_advance) begin
        read_select <= {read_select[STORE_DEPTH-2:0], read_select[STORE_DEPTH-1]};
      end
      in_ready <= accept_open && !reset_next && stored_next != 2'(STORE_DEPTH);
    end
  end

  // Store entries
  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_entry
    logic entry_clk;
    beat_t beat;

    assign entry_load[i] = store_write && write_select[i];

    rcb_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load[i]),
      .scan_enable(scan_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_load[i]) begin
        beat <= in_beat;
      end
    end

    assign entry[i] = beat;
  end

  // Store read
  always_comb begin
    store_out = '0;
    for (int i = 0; i < STORE_DEPTH; i++) begin
      store_out |= {$bits(beat_t){read_select[i]}} & entry[i];
    end
  end

  assign head_next = store_occupied ? store_out : in_beat;

  // Head register
  rcb_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .scan_enable(scan_enable),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_load) begin
      head_beat <= head_next;
    end
  end

  // The store is never occupied without a head
  assign empty = !head_valid;

endmodule
