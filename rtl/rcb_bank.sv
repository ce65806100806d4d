// One accumulation bank. A granted beat sits in S0 while the data and tag register files are
// read, picks its stored word and tag word in S1 from the read data or from a stage that has not
// written yet, adds in S2 to S4 and writes back at the end of S5. A line found with another tag is
// copied into the line buffer in S1, and its other half comes from the next beat's own read or
// from a read in the first cycle that S0 leaves free. After reset the bank clears its 64 tag
// words, and on a flush it walks every valid line into the line buffer.
module rcb_bank
  import rcb_pkg::*;
#(
  parameter int ADDER_LANES = 4,
  parameter int BANK = 0
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_enable,

  input  logic                    load,
  input  beat_t                   beat,

  output logic                    second_half_pending,
  output logic [1:0]              line_buffer_free,
  output logic                    init_busy,
  input  logic                    walk_start,
  output logic                    walk_busy,
  output logic                    pipeline_empty,
  output logic                    line_buffer_empty,
  output logic                    evicted,

  output logic                    line_valid,
  output logic [TAG_WIDTH-1:0]    line_tag,
  output logic [INDEX_WIDTH-1:0]  line_index,
  output logic [2*LANES-1:0]      line_touched,
  output logic [2*DATA_WIDTH-1:0] line_data,
  input  logic                    line_pop
);

  // With two adder lanes a beat takes two passes: lanes 0-1 (data low), then lanes 2-3 (data high)
  localparam bit TWO_PASS = ADDER_LANES == 2;
  localparam int SOURCES = TWO_PASS ? 2 : 1;

  typedef logic [LANE_WIDTH-1:0] lane_t;

  // S0 input register
  logic s0_valid;
  beat_t s0_beat;
  logic s0_clk;
  entry_id_t s0_entry;

  rcb_clock_gate u_s0_gate (
    .clk(clk),
    .enable(load),
    .scan_enable(scan_enable),
    .gated_clk(s0_clk)
  );

  always_ff @(posedge s0_clk) begin
    if (load)
      s0_beat <= beat;
  end

  assign s0_entry = entry_of(s0_beat.address);

  // Pass of each stage, S0 to S5
  // Only the first pass of a beat is loaded from the crossbar. The pass bits shift with the valid
  // bits, as the stage payload is read only when its valid bit is set.
  logic [5:0] stage_pass;
  logic s0_pass;
  logic s1_pass;
  logic s4_pass;
  logic s5_pass;

  if (TWO_PASS) begin : g_two_pass
    always_ff @(posedge clk) begin
      if (reset) begin
        s0_valid <= 1'b0;
        stage_pass <= '0;
      end else begin
        s0_valid <= load || (s0_valid && !stage_pass[0]);
        stage_pass <= {stage_pass[4:0], s0_valid && !stage_pass[0]};
      end
    end
  end else begin : g_one_pass
    always_ff @(posedge clk) begin
      if (reset)
        s0_valid <= 1'b0;
      else
        s0_valid <= load;
    end

    assign stage_pass = '0;
  end

  assign s0_pass = stage_pass[0];
  assign s1_pass = stage_pass[1];
  assign s4_pass = stage_pass[4];
  assign s5_pass = stage_pass[5];

  // Stage registers
  typedef struct packed {
    logic [INDEX_WIDTH-1:0] index;
    logic half;
    logic [ADDER_LANES-1:0] mask;
  } stage_t;

  logic [5:1] stage_valid;
  stage_t s1;
  stage_t s2;
  stage_t s3;
  stage_t s4;
  stage_t s5;
  logic [TAG_WIDTH-1:0] s1_tag;
  logic [TAG_WIDTH-1:0] s2_tag;
  logic [TAG_WIDTH-1:0] s3_tag;
  logic [2*LANES-1:0] s2_touched;
  logic [2*LANES-1:0] s3_touched;
  lane_t s1_addend [ADDER_LANES];

  // Write-behind register
  lane_t write_behind_word [ADDER_LANES];

  // Adder operands and sums
  lane_t augend [ADDER_LANES];
  lane_t addend [ADDER_LANES];
  lane_t sum [ADDER_LANES];

  // Register file ports
  logic data_read_enable;
  logic [INDEX_WIDTH:0] data_read_address;
  logic [63:0] data_read_low;
  logic [63:0] data_read_high;
  logic [DATA_WIDTH-1:0] data_read_word;
  logic [1:0] data_write_enable;
  logic [INDEX_WIDTH:0] data_write_address;
  logic [63:0] data_write_data [2];
  logic [63:0] data_write_mask [2];

  logic tag_read_enable;
  logic [INDEX_WIDTH-1:0] tag_read_index;
  logic [63:0] tag_read_data;
  logic tag_write_enable;
  logic [INDEX_WIDTH-1:0] tag_write_index;
  logic [63:0] tag_write_data;

  // Line buffer ports
  logic line_allocate;
  logic line_allocate_open;
  logic line_allocate_half;
  logic line_allocate_wants_read;
  logic [INDEX_WIDTH-1:0] line_allocate_index;
  logic [LINE_BUFFER_DEPTH-1:0] line_tail;
  logic fill_valid;
  logic [LINE_BUFFER_DEPTH-1:0] fill_entry;
  logic fill_half;
  logic [LINE_BUFFER_DEPTH-1:0] read_entry;
  logic [INDEX_WIDTH-1:0] read_index;
  logic read_half;
  logic second_read;

  // Tag initialization and flush walk
  logic [INDEX_WIDTH-1:0] init_index;
  typedef enum logic [1:0] {WALK_READ, WALK_HIGH, WALK_CLEAR} walk_phase_t;
  walk_phase_t walk_phase;
  logic [INDEX_WIDTH-1:0] walk_index;
  logic walk_read;
  logic walk_high;
  logic walk_clear;

  // S0 forward prediction
  // The selects are registered here, so that S1 only has a one-hot multiplexer behind the read data.
  // Stages S4 and S5 become S5 and write-behind when this pass reaches S1.
  logic match_s4;
  logic match_s5;
  logic from_s5_next;
  logic from_write_behind_next;
  logic tag_from_s2_next;
  logic tag_from_s3_next;
  logic tag_equal_next;

  assign match_s4 = stage_valid[4] && s4.index == s0_entry.index && s4.half == s0_entry.half && s4_pass == s0_pass;
  assign match_s5 = stage_valid[5] && s5.index == s0_entry.index && s5.half == s0_entry.half && s5_pass == s0_pass;
  assign from_s5_next = s0_valid && match_s4;
  assign from_write_behind_next = s0_valid && match_s5 && !match_s4;

  assign tag_from_s2_next = s0_valid && stage_valid[1] && s1.index == s0_entry.index;
  assign tag_from_s3_next = s0_valid && stage_valid[2] && s2.index == s0_entry.index && !tag_from_s2_next;
  assign tag_equal_next = tag_from_s2_next ? s1_tag == s0_entry.tag : s2_tag == s0_entry.tag;

  logic from_s5;
  logic from_write_behind;
  logic [SOURCES-1:0] from_memory;
  logic tag_from_s2;
  logic tag_from_s3;
  logic tag_equal;

  always_ff @(posedge clk) begin
    from_s5 <= from_s5_next;
    from_write_behind <= from_write_behind_next;
    for (int m = 0; m < SOURCES; m++)
      from_memory[m] <= !from_s5_next && !from_write_behind_next && (!TWO_PASS || s0_pass == m[0]);
    tag_from_s2 <= tag_from_s2_next;
    tag_from_s3 <= tag_from_s3_next;
    tag_equal <= tag_equal_next;
  end

  // S0 to S1
  logic s1_clk;
  logic [ADDER_LANES-1:0] s0_pass_mask;
  lane_t s0_pass_data [ADDER_LANES];

  for (genvar j = 0; j < ADDER_LANES; j++) begin : g_pass_lane
    if (TWO_PASS) begin : g_two_pass
      assign s0_pass_mask[j] = s0_pass ? s0_beat.mask[j + 2] : s0_beat.mask[j];
      assign s0_pass_data[j] = s0_pass ? s0_beat.data[(j + 2)*LANE_WIDTH +: LANE_WIDTH]
                                       : s0_beat.data[j*LANE_WIDTH +: LANE_WIDTH];
    end else begin : g_one_pass
      assign s0_pass_mask[j] = s0_beat.mask[j];
      assign s0_pass_data[j] = s0_beat.data[j*LANE_WIDTH +: LANE_WIDTH];
    end
  end

  rcb_clock_gate u_s1_gate (
    .clk(clk),
    .enable(s0_valid),
    .scan_enable(scan_enable),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    if (s0_valid) begin
      s1.index <= s0_entry.index;
      s1.half <= s0_entry.half;
      s1.mask <= s0_pass_mask;
      s1_tag <= s0_entry.tag;
      for (int j = 0; j < ADDER_LANES; j++)
        s1_addend[j] <= s0_pass_mask[j] ? s0_pass_data[j] : NEGATIVE_ZERO;
    end
  end

  // Register file reads
  // S0 has the read port first. A pending second-half read takes a cycle that S0 leaves free, and
  // the flush walk runs only with the pipeline empty.
  assign second_read = second_half_pending && !s0_valid;
  assign data_read_enable = s0_valid || second_read || walk_read || walk_high;
  assign tag_read_enable = s0_valid || walk_read;

  always_comb begin
    if (s0_valid)
      data_read_address = {s0_entry.index, s0_entry.half};
    else if (walk_busy)
      data_read_address = {walk_index, walk_high};
    else
      data_read_address = {read_index, read_half};
  end

  assign tag_read_index = s0_valid ? s0_entry.index : walk_index;

  rcb_sram_data u_data_low (
    .clk(clk),
    .read_enable(data_read_enable),
    .read_address(data_read_address),
    .read_data(data_read_low),
    .write_enable(data_write_enable[0]),
    .write_address(data_write_address),
    .write_data(data_write_data[0]),
    .write_mask(data_write_mask[0])
  );

  rcb_sram_data u_data_high (
    .clk(clk),
    .read_enable(data_read_enable),
    .read_address(data_read_address),
    .read_data(data_read_high),
    .write_enable(data_write_enable[1]),
    .write_address(data_write_address),
    .write_data(data_write_data[1]),
    .write_mask(data_write_mask[1])
  );

  rcb_sram_tag u_tag (
    .clk(clk),
    .read_enable(tag_read_enable),
    .read_address(tag_read_index),
    .read_data(tag_read_data),
    .write_enable(tag_write_enable),
    .write_address(tag_write_index),
    .write_data(tag_write_data),
    .write_mask('1)
  );

  // S1 stored word
  lane_t stored [ADDER_LANES];

  assign data_read_word = {data_read_high, data_read_low};

  for (genvar j = 0; j < ADDER_LANES; j++) begin : g_stored
    lane_t memory_lane;

    if (TWO_PASS) begin : g_two_pass
      assign memory_lane = ({LANE_WIDTH{from_memory[0]}} & data_read_low[j*LANE_WIDTH +: LANE_WIDTH])
                           | ({LANE_WIDTH{from_memory[1]}} & data_read_high[j*LANE_WIDTH +: LANE_WIDTH]);
    end else begin : g_one_pass
      assign memory_lane = {LANE_WIDTH{from_memory[0]}} & data_read_word[j*LANE_WIDTH +: LANE_WIDTH];
    end

    assign stored[j] = ({LANE_WIDTH{from_s5}} & sum[j])
                       | ({LANE_WIDTH{from_write_behind}} & write_behind_word[j])
                       | memory_lane;
  end

  // S1 tag word
  // The tag compares of forwarded words were made in S0, so only the read tag meets a comparator here.
  logic tag_forwarded;
  logic memory_equal;
  logic hit;
  logic beat_evict;
  logic [TAG_WIDTH-1:0] old_tag;
  logic [2*LANES-1:0] old_touched;
  logic [2*LANES-1:0] new_touched;
  logic [2*LANES-1:0] placed_mask;
  logic [ADDER_LANES-1:0] lane_touched;

  assign tag_forwarded = tag_from_s2 || tag_from_s3;
  assign memory_equal = tag_read_data[TAG_WIDTH-1:0] == s1_tag;
  assign hit = tag_forwarded ? tag_equal : tag_read_data[TAG_WIDTH] && memory_equal;
  // A second pass always finds the tag word of its own first pass in S2, so only a first pass can evict
  assign beat_evict = stage_valid[1] && !s1_pass && (tag_forwarded ? !tag_equal : tag_read_data[TAG_WIDTH] && !memory_equal);

  always_comb begin
    if (tag_from_s2) begin
      old_tag = s2_tag;
      old_touched = s2_touched;
    end else if (tag_from_s3) begin
      old_tag = s3_tag;
      old_touched = s3_touched;
    end else begin
      old_tag = tag_read_data[TAG_WIDTH-1:0];
      old_touched = tag_read_data[TAG_WIDTH+1 +: 2*LANES];
    end
  end

  logic [2:0] first_lane;
  logic [2*LANES-1:0] touched_from_first;

  assign first_lane = 3'(LANES) * 3'(s1.half) + 3'(ADDER_LANES) * 3'(s1_pass);
  assign placed_mask = (2*LANES)'(s1.mask) << first_lane;
  assign touched_from_first = old_touched >> first_lane;
  assign lane_touched = touched_from_first[ADDER_LANES-1:0];

  assign new_touched = (hit ? old_touched : '0) | placed_mask;

  // S1 to S2
  logic s2_clk;

  rcb_clock_gate u_s2_gate (
    .clk(clk),
    .enable(stage_valid[1]),
    .scan_enable(scan_enable),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    if (stage_valid[1]) begin
      s2 <= s1;
      s2_tag <= s1_tag;
      s2_touched <= new_touched;
      for (int j = 0; j < ADDER_LANES; j++) begin
        augend[j] <= (hit && lane_touched[j]) ? stored[j] : NEGATIVE_ZERO;
        addend[j] <= s1_addend[j];
      end
    end
  end

  // Adders, S2 to S5
  for (genvar j = 0; j < ADDER_LANES; j++) begin : g_lane
    rcb_fp32_add u_add (
      .clk(clk),
      .a(augend[j]),
      .b(addend[j]),
      .sum(sum[j])
    );
  end

  // S2 to S3
  logic s3_clk;

  rcb_clock_gate u_s3_gate (
    .clk(clk),
    .enable(stage_valid[2]),
    .scan_enable(scan_enable),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    if (stage_valid[2]) begin
      s3 <= s2;
      s3_tag <= s2_tag;
      s3_touched <= s2_touched;
    end
  end

  // S3 to S4
  logic s4_clk;

  rcb_clock_gate u_s4_gate (
    .clk(clk),
    .enable(stage_valid[3]),
    .scan_enable(scan_enable),
    .gated_clk(s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    if (stage_valid[3])
      s4 <= s3;
  end

  // S4 to S5
  logic s5_clk;

  rcb_clock_gate u_s5_gate (
    .clk(clk),
    .enable(stage_valid[4]),
    .scan_enable(scan_enable),
    .gated_clk(s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    if (stage_valid[4])
      s5 <= s4;
  end

  always_ff @(posedge clk) begin
    if (reset)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[4:1], s0_valid};
  end

  // S5 data write
  // Every stage word holds all lanes of its pass, so lanes with a clear mask bit are simply not
  // written. At two lanes the pass picks the register file.
  assign data_write_address = {s5.index, s5.half};

  for (genvar m = 0; m < 2; m++) begin : g_write
    localparam int FIRST = TWO_PASS ? 0 : 2 * m;
    logic mine;

    assign mine = !TWO_PASS || s5_pass == m[0];
    assign data_write_data[m] = {sum[FIRST + 1], sum[FIRST]};
    assign data_write_mask[m] = {{LANE_WIDTH{s5.mask[FIRST + 1]}}, {LANE_WIDTH{s5.mask[FIRST]}}};
    assign data_write_enable[m] = stage_valid[5] && mine && (s5.mask[FIRST] || s5.mask[FIRST + 1]);
  end

  // Write-behind
  logic write_behind_clk;

  rcb_clock_gate u_write_behind_gate (
    .clk(clk),
    .enable(stage_valid[5]),
    .scan_enable(scan_enable),
    .gated_clk(write_behind_clk)
  );

  always_ff @(posedge write_behind_clk) begin
    if (stage_valid[5])
      write_behind_word <= sum;
  end

  // Tag writes
  assign tag_write_enable = init_busy || walk_clear || stage_valid[2];
  assign tag_write_index = init_busy ? init_index : (walk_clear ? walk_index : s2.index);
  assign tag_write_data = (init_busy || walk_clear) ? '0 : 64'({s2_touched, 1'b1, s2_tag});

  // Tag initialization
  always_ff @(posedge clk) begin
    if (reset) begin
      init_busy <= 1'b1;
      init_index <= '0;
    end else if (init_busy) begin
      init_index <= init_index + 1'b1;
      if (init_index == INDEX_WIDTH'(LINES - 1))
        init_busy <= 1'b0;
    end
  end

  // Flush walk
  // Each line takes three cycles: tag and first half read, second half read, tag cleared.
  // The walk waits before the first read until the line buffer has a free entry.
  assign walk_read = walk_busy && walk_phase == WALK_READ && line_buffer_free != 2'd0;
  assign walk_high = walk_busy && walk_phase == WALK_HIGH;
  assign walk_clear = walk_busy && walk_phase == WALK_CLEAR;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_busy <= 1'b0;
      walk_phase <= WALK_READ;
      walk_index <= '0;
    end else if (walk_start) begin
      walk_busy <= 1'b1;
      walk_phase <= WALK_READ;
      walk_index <= '0;
    end else if (walk_read) begin
      walk_phase <= WALK_HIGH;
    end else if (walk_high) begin
      walk_phase <= WALK_CLEAR;
    end else if (walk_clear) begin
      walk_phase <= WALK_READ;
      walk_index <= walk_index + 1'b1;
      if (walk_index == INDEX_WIDTH'(LINES - 1))
        walk_busy <= 1'b0;
    end
  end

  // Line buffer allocation and fills
  // An evicting beat whose other half is in S0 gets that half from the S0 read, one cycle later.
  // Any other eviction leaves a second-half read pending in the line buffer.
  logic walk_take;
  logic other_half_in_s0;
  logic fill_next;
  logic [LINE_BUFFER_DEPTH-1:0] fill_entry_next;
  logic fill_half_next;

  assign walk_take = walk_high && tag_read_data[TAG_WIDTH];
  assign other_half_in_s0 = s0_valid && s0_entry.index == s1.index && s0_entry.half != s1.half && s0_entry.tag == s1_tag;

  assign line_allocate = beat_evict || walk_take;
  assign line_allocate_open = (stage_valid[1] && !s1_pass) || walk_high;
  assign line_allocate_half = walk_high ? 1'b0 : s1.half;
  assign line_allocate_wants_read = beat_evict && !other_half_in_s0;
  assign line_allocate_index = walk_high ? walk_index : s1.index;

  assign fill_next = (beat_evict && other_half_in_s0) || second_read || walk_take;

  always_comb begin
    if (second_read) begin
      fill_entry_next = read_entry;
      fill_half_next = read_half;
    end else begin
      fill_entry_next = line_tail;
      fill_half_next = !line_allocate_half;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      fill_valid <= 1'b0;
    else
      fill_valid <= fill_next;
  end

  always_ff @(posedge clk) begin
    fill_entry <= fill_entry_next;
    fill_half <= fill_half_next;
  end

  rcb_line_buffer u_line_buffer (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_enable),
    .write_data(data_read_word),
    .allocate_open(line_allocate_open),
    .allocate(line_allocate),
    .allocate_half(line_allocate_half),
    .allocate_wants_read(line_allocate_wants_read),
    .allocate_tag(old_tag),
    .allocate_index(line_allocate_index),
    .allocate_touched(old_touched),
    .tail(line_tail),
    .fill(fill_valid),
    .fill_entry(fill_entry),
    .fill_half(fill_half),
    .read_pending(second_half_pending),
    .read_entry(read_entry),
    .read_index(read_index),
    .read_half(read_half),
    .read_started(second_read),
    .free(line_buffer_free),
    .empty(line_buffer_empty),
    .line_valid(line_valid),
    .line_tag(line_tag),
    .line_index(line_index),
    .line_touched(line_touched),
    .line_data(line_data),
    .line_pop(line_pop)
  );

  // Status
  always_ff @(posedge clk) begin
    if (reset)
      evicted <= 1'b0;
    else
      evicted <= beat_evict;
  end

  // The write-behind register is left out, as its word is already in the register file
  assign pipeline_empty = !s0_valid && stage_valid == '0 && !fill_valid && !second_half_pending;

  // Invariants
  // A read that meets a write of its address returns garbage, so each such read must be replaced
  // by a forward, and the line buffer, which takes the raw read data, must never see one.
  logic stale_read;

  always_comb begin
    stale_read = 1'b0;
    if (stage_valid[4] && {s4.index, s4.half} == data_read_address)
      stale_read = 1'b1;
    if (stage_valid[5] && {s5.index, s5.half} == data_read_address)
      stale_read = 1'b1;
  end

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

  lanes_supported : assert property (@(posedge clk) ADDER_LANES == 2 || ADDER_LANES == 4);
  load_in_bank : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    load |-> int'(bank_of(beat.address)) == BANK);
  load_when_open : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    load |-> !init_busy && !walk_busy && !(second_half_pending && s0_valid) && !(TWO_PASS && s0_valid && !s0_pass));
  walk_when_empty : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    walk_start |-> pipeline_empty && !walk_busy && !init_busy);
  tag_collision_forwarded : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    tag_read_enable && tag_write_enable && tag_read_index == tag_write_index |-> tag_from_s2_next || tag_from_s3_next);
  line_buffer_never_stale : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    data_read_enable && stale_read |=> !line_allocate && !fill_valid);
  tag_port_one_writer : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    !(stage_valid[2] && (init_busy || walk_clear)));
`endif

endmodule
