// Core-side control: the synchronized core reset, the enable, the flush sequence and the core half
// of the flush and counter handshakes with the register slave.
// A flush closes ingress, drains the FIFOs into the banks, lets the pipelines empty, walks both banks
// and waits until the last line has left the drain. Each handshake is four-phase, and the core acts
// only on a rising synchronized request.
module rcb_core_control (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,
  output logic reset,
  output logic reset_next,

  input  logic fabric_enable,
  input  logic fabric_flush_request,
  input  logic fabric_counter_request,
  input  logic [1:0] fabric_counter_select,
  output logic flush_acknowledge,
  output logic counter_acknowledge,
  output logic [31:0] counter_holding,
  output logic core_init_busy,
  output logic core_enabled,
  output logic core_in_reset,

  input  logic [3:0] fifo_empty,
  input  logic [1:0] bank_init_busy,
  input  logic [1:0] bank_walk_busy,
  input  logic [1:0] bank_pipeline_empty,
  input  logic [1:0] bank_line_buffer_empty,
  input  logic drain_empty,
  input  logic [1:0] bank_load,
  input  logic [1:0] bank_evicted,
  input  logic request_sent,

  output logic grant_enable,
  output logic accept_open,
  output logic walk_start
);

  // Core reset
  logic rst_n_sync;

  rcb_sync u_reset_sync (
    .clk(clk),
    .d(rst_n),
    .q(rst_n_sync)
  );

  always_ff @(posedge clk) begin
    reset <= !rst_n_sync;
  end

  // The ingress ready flops take this, so that they fall at the edge at which reset rises
  assign reset_next = !rst_n_sync;

  assign core_in_reset = reset;

  // Fabric synchronizers
  logic enable_sync;
  logic flush_request_sync;
  logic counter_request_sync;

  rcb_sync u_enable_sync (
    .clk(clk),
    .d(fabric_enable),
    .q(enable_sync)
  );

  rcb_sync u_flush_request_sync (
    .clk(clk),
    .d(fabric_flush_request),
    .q(flush_request_sync)
  );

  rcb_sync u_counter_request_sync (
    .clk(clk),
    .d(fabric_counter_request),
    .q(counter_request_sync)
  );

  // Request edges
  // These follow the synchronized requests through a core reset on purpose. A request that is
  // still high when the reset ends is then not taken as a new one, and the fabric withdraws it as
  // soon as it sees the reset.
  logic flush_request_previous;
  logic counter_request_previous;
  logic flush_rise;
  logic counter_rise;

  always_ff @(posedge clk) begin
    flush_request_previous <= flush_request_sync;
    counter_request_previous <= counter_request_sync;
  end

  assign flush_rise = flush_request_sync && !flush_request_previous;
  assign counter_rise = counter_request_sync && !counter_request_previous;

  // Core status
  logic init_busy;

  assign init_busy = |bank_init_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_init_busy <= 1'b1;
      core_enabled <= 1'b0;
    end else begin
      core_init_busy <= init_busy;
      core_enabled <= enable_sync;
    end
  end

  // Flush sequence
  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_DRAIN,
    FLUSH_SETTLE,
    FLUSH_WALK,
    FLUSH_EMPTY
  } flush_state_t;

  flush_state_t flush_state;
  flush_state_t flush_next;
  logic [1:0] phase_cycles;
  logic phase_settled;
  logic flush_owed;
  logic flush_wanted;
  logic flush_done;

  assign phase_settled = phase_cycles == 2'd3;
  assign flush_wanted = flush_owed || flush_rise;

  always_comb begin
    flush_next = flush_state;
    case (flush_state)
      FLUSH_IDLE: begin
        if (flush_wanted && !init_busy)
          flush_next = FLUSH_DRAIN;
      end
      FLUSH_DRAIN: begin
        if (phase_settled && &fifo_empty)
          flush_next = FLUSH_SETTLE;
      end
      FLUSH_SETTLE: begin
        if (phase_settled && &bank_pipeline_empty)
          flush_next = FLUSH_WALK;
      end
      FLUSH_WALK: begin
        if (phase_settled && !(|bank_walk_busy))
          flush_next = FLUSH_EMPTY;
      end
      FLUSH_EMPTY: begin
        if (phase_settled && &bank_line_buffer_empty && drain_empty)
          flush_next = flush_wanted ? FLUSH_DRAIN : FLUSH_IDLE;
      end
      default: begin
        flush_next = FLUSH_IDLE;
      end
    endcase
  end

  assign flush_done = flush_state == FLUSH_EMPTY && flush_next != FLUSH_EMPTY;

  always_ff @(posedge clk) begin
    if (reset)
      flush_state <= FLUSH_IDLE;
    else
      flush_state <= flush_next;
  end

  // Each phase lasts at least four cycles. The FIFO, bank and drain status can lag the last
  // accepted beat, the last grant or walk_start by up to two cycles, and must not be read early.
  always_ff @(posedge clk) begin
    if (reset || flush_next != flush_state)
      phase_cycles <= 2'd0;
    else if (!phase_settled)
      phase_cycles <= phase_cycles + 2'd1;
  end

  // A request that rises while a flush runs gets a flush of its own after it
  always_ff @(posedge clk) begin
    if (reset || !flush_request_sync)
      flush_owed <= 1'b0;
    else if (flush_next == FLUSH_DRAIN && flush_state != FLUSH_DRAIN)
      flush_owed <= 1'b0;
    else if (flush_rise)
      flush_owed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset || !flush_request_sync)
      flush_acknowledge <= 1'b0;
    else if (flush_done && flush_next == FLUSH_IDLE)
      flush_acknowledge <= 1'b1;
  end

  // Grant and ingress control
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_enable <= 1'b0;
      accept_open <= 1'b0;
      walk_start <= 1'b0;
    end else begin
      grant_enable <= !init_busy && (flush_next == FLUSH_DRAIN || (flush_next == FLUSH_IDLE && enable_sync));
      accept_open <= !init_busy && flush_next == FLUSH_IDLE;
      walk_start <= flush_state == FLUSH_SETTLE && flush_next == FLUSH_WALK;
    end
  end

  // Event counters
  logic [31:0] beats0;
  logic [31:0] beats1;
  logic [31:0] evictions;
  logic [31:0] requests;

  always_ff @(posedge clk) begin
    if (reset) begin
      beats0 <= '0;
      beats1 <= '0;
      evictions <= '0;
      requests <= '0;
    end else begin
      beats0 <= beats0 + 32'(bank_load[0]);
      beats1 <= beats1 + 32'(bank_load[1]);
      evictions <= evictions + 32'(bank_evicted[0]) + 32'(bank_evicted[1]);
      requests <= requests + 32'(request_sent);
    end
  end

  // Counter holding register
  // The select comes from the fabric without a synchronizer. It is held from before the request
  // rises until the request falls, so it has settled for two cycles when the rise is seen here.
  // The holding register has no reset and loads only on a new request, because the fabric may be
  // sampling it while a core reset clears the acknowledge.
  logic counter_load;
  logic counter_loaded;
  logic holding_clk;
  logic [31:0] counter_selected;

  assign counter_load = counter_rise && !reset;

  always_comb begin
    case (fabric_counter_select)
      2'd0: counter_selected = beats0;
      2'd1: counter_selected = beats1;
      2'd2: counter_selected = evictions;
      default: counter_selected = requests;
    endcase
  end

  rcb_clock_gate u_holding_gate (
    .clk(clk),
    .enable(counter_load),
    .scan_enable(scan_enable),
    .gated_clk(holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    if (counter_load)
      counter_holding <= counter_selected;
  end

  always_ff @(posedge clk) begin
    if (reset)
      counter_loaded <= 1'b0;
    else
      counter_loaded <= counter_load;
  end

  always_ff @(posedge clk) begin
    if (reset || !counter_request_sync)
      counter_acknowledge <= 1'b0;
    else if (counter_loaded)
      counter_acknowledge <= 1'b1;
  end

endmodule
