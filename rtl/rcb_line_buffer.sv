// Line buffer of one bank. Evicted and flushed lines wait here in allocation order until the
// drain takes them. An entry is allocated with one half of its line, and the other half is filled
// later, either from the bank's next read or from a second-half read that the entry asks for.
// Pointers are one-hot over the three entries.
module rcb_line_buffer
  import rcb_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_enable,

  input  logic [DATA_WIDTH-1:0]         write_data,

  input  logic                          allocate_open,
  input  logic                          allocate,
  input  logic                          allocate_half,
  input  logic                          allocate_wants_read,
  input  logic [TAG_WIDTH-1:0]          allocate_tag,
  input  logic [INDEX_WIDTH-1:0]        allocate_index,
  input  logic [2*LANES-1:0]            allocate_touched,
  output logic [LINE_BUFFER_DEPTH-1:0]  tail,

  input  logic                          fill,
  input  logic [LINE_BUFFER_DEPTH-1:0]  fill_entry,
  input  logic                          fill_half,

  output logic                          read_pending,
  output logic [LINE_BUFFER_DEPTH-1:0]  read_entry,
  output logic [INDEX_WIDTH-1:0]        read_index,
  output logic                          read_half,
  input  logic                          read_started,

  output logic [1:0]                    free,
  output logic                          empty,

  output logic                          line_valid,
  output logic [TAG_WIDTH-1:0]          line_tag,
  output logic [INDEX_WIDTH-1:0]        line_index,
  output logic [2*LANES-1:0]            line_touched,
  output logic [2*DATA_WIDTH-1:0]       line_data,
  input  logic                          line_pop
);

  localparam int DEPTH = LINE_BUFFER_DEPTH;

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] pointer);
    return {pointer[DEPTH-2:0], pointer[DEPTH-1]};
  endfunction

  logic [DEPTH-1:0] head;
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] missing;
  logic [DEPTH-1:0] wanted;
  logic [DEPTH-1:0] wanted_next;
  logic [DEPTH-1:0] take_line;
  logic [DEPTH-1:0] take_fill;

  assign take_line = {DEPTH{allocate}} & tail;
  assign take_fill = {DEPTH{fill}} & fill_entry;

  // Entry state
  assign wanted_next = (wanted & ~({DEPTH{read_started}} & read_entry)) | ({DEPTH{allocate_wants_read}} & take_line);

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
      free <= 2'(DEPTH);
      occupied <= '0;
      missing <= '0;
      wanted <= '0;
      read_pending <= 1'b0;
    end else begin
      occupied <= (occupied & ~({DEPTH{line_pop}} & head)) | take_line;
      missing <= (missing & ~take_fill) | take_line;
      wanted <= wanted_next;
      read_pending <= |wanted_next;
      if (line_pop)
        head <= rotate(head);
      if (allocate)
        tail <= rotate(tail);
      free <= free + 2'(line_pop) - 2'(allocate);
    end
  end

  assign empty = free == 2'(DEPTH);

  // Entries
  logic [TAG_WIDTH-1:0] entry_tag [DEPTH];
  logic [INDEX_WIDTH-1:0] entry_index [DEPTH];
  logic [2*LANES-1:0] entry_touched [DEPTH];
  logic [DEPTH-1:0] entry_kept_half;
  logic [2*DATA_WIDTH-1:0] entry_data [DEPTH];

  // The grant rules keep the tail entry free while a pass is in S1, so its payload is written for
  // every such pass, and only the state bits above wait for the tag compare. This keeps the compare
  // off the load enables of the 800 payload flops.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;
    logic take_payload;
    logic [1:0] take_half;
    logic [TAG_WIDTH-1:0] tag;
    logic [INDEX_WIDTH-1:0] index;
    logic [2*LANES-1:0] touched;
    logic kept_half;
    logic [DATA_WIDTH-1:0] half_data [2];

    assign take_payload = allocate_open && tail[e];
    assign take_half[0] = (take_payload && !allocate_half) || (take_fill[e] && !fill_half);
    assign take_half[1] = (take_payload && allocate_half) || (take_fill[e] && fill_half);

    rcb_clock_gate u_gate (
      .clk(clk),
      .enable(take_payload || take_fill[e]),
      .scan_enable(scan_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (take_payload) begin
        tag <= allocate_tag;
        index <= allocate_index;
        touched <= allocate_touched;
        kept_half <= allocate_half;
      end
      if (take_half[0])
        half_data[0] <= write_data;
      if (take_half[1])
        half_data[1] <= write_data;
    end

    assign entry_tag[e] = tag;
    assign entry_index[e] = index;
    assign entry_touched[e] = touched;
    assign entry_kept_half[e] = kept_half;
    assign entry_data[e] = {half_data[1], half_data[0]};
  end

  // Oldest entry that still wants its second half read
  always_comb begin
    logic [DEPTH-1:0] candidate;
    read_entry = '0;
    candidate = head;
    for (int k = 0; k < DEPTH; k++) begin
      if (read_entry == '0 && (wanted & candidate) != '0)
        read_entry = candidate;
      candidate = rotate(candidate);
    end
  end

  always_comb begin
    read_index = '0;
    read_half = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      read_index |= {INDEX_WIDTH{read_entry[e]}} & entry_index[e];
      read_half |= read_entry[e] && !entry_kept_half[e];
    end
  end

  // Head
  always_comb begin
    line_tag = '0;
    line_index = '0;
    line_touched = '0;
    line_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      line_tag |= {TAG_WIDTH{head[e]}} & entry_tag[e];
      line_index |= {INDEX_WIDTH{head[e]}} & entry_index[e];
      line_touched |= {2*LANES{head[e]}} & entry_touched[e];
      line_data |= {2*DATA_WIDTH{head[e]}} & entry_data[e];
    end
  end

  assign line_valid = (occupied & ~missing & head) != '0;

  // Invariants
`ifndef SYNTHESIS
  // Assertions judge nothing until an edge has sampled reset high and one more
  // edge has passed. From a random start, reset is itself a random 0 until
  // rst_n leaves the synchronizer, and before that edge no register is defined.
  bit reset_sampled = 1'b0;
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1)
      reset_sampled <= 1'b1;
    reset_seen <= reset_sampled;
  end

  never_overflows : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    allocate |-> free != 2'd0);
  allocation_clocked : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    allocate |-> allocate_open);
  tail_free_when_open : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    allocate_open |-> free != 2'd0 && (occupied & tail) == '0);
  one_write_per_cycle : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    !(allocate && fill));
  fill_completes_entry : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    fill |-> $onehot(fill_entry) && (occupied & missing & fill_entry) != '0
             && (entry_kept_half & fill_entry) == (fill_half ? '0 : fill_entry));
  pop_only_complete : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    line_pop |-> line_valid);
  read_only_wanted : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    read_started |-> read_pending && (wanted & read_entry) != '0);
`endif

endmodule
