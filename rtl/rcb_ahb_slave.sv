// AHB-Lite register slave on hclk with the fabric half of the clock crossings.
// CONTROL and STATUS answer without wait states. A counter read holds hreadyout low while a
// four-phase handshake fetches the counter into the core's holding register, and then takes that
// register as qualified data. Flush busy is kept here, so a poll right after the flush write reads busy.
module rcb_ahb_slave (
  input  logic hclk,
  input  logic ahb_hresetn,
  input  logic ahb_hsel,
  input  logic [7:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,

  output logic fabric_enable,
  output logic fabric_flush_request,
  output logic fabric_counter_request,
  output logic [1:0] fabric_counter_select,

  input  logic flush_acknowledge,
  input  logic counter_acknowledge,
  input  logic [31:0] counter_holding,
  input  logic core_init_busy,
  input  logic core_enabled,
  input  logic core_in_reset
);

  // ahb_hresetn is released on an hclk edge, so it needs no synchronizer
  logic fabric_reset;

  assign fabric_reset = !ahb_hresetn;

  // Core synchronizers
  logic flush_acknowledge_sync;
  logic counter_acknowledge_sync;
  logic in_reset_sync;
  logic init_busy_sync;
  logic enabled_sync;

  rcb_sync u_flush_acknowledge_sync (
    .clk(hclk),
    .d(flush_acknowledge),
    .q(flush_acknowledge_sync)
  );

  rcb_sync u_counter_acknowledge_sync (
    .clk(hclk),
    .d(counter_acknowledge),
    .q(counter_acknowledge_sync)
  );

  rcb_sync u_in_reset_sync (
    .clk(hclk),
    .d(core_in_reset),
    .q(in_reset_sync)
  );

  rcb_sync #(
    .WIDTH(2)
  ) u_status_sync (
    .clk(hclk),
    .d({core_enabled, core_init_busy}),
    .q({enabled_sync, init_busy_sync})
  );

  // Address decode
  localparam logic [7:0] CONTROL_OFFSET = 8'h00;
  localparam logic [7:0] STATUS_OFFSET = 8'h04;

  logic transfer;
  logic is_control;
  logic is_status;
  logic is_counter;
  logic legal;

  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign is_control = ahb_haddr == CONTROL_OFFSET;
  assign is_status = ahb_haddr == STATUS_OFFSET;
  assign is_counter = ahb_haddr[7:4] == 4'h1 && ahb_haddr[1:0] == 2'b00;
  assign legal = ahb_hsize == 3'b010 && (is_control || is_status || is_counter);

  // Data phase
  typedef enum logic [1:0] {
    READ_NONE,
    READ_CONTROL,
    READ_STATUS,
    READ_COUNTER
  } read_source_t;

  read_source_t read_source;
  logic write_control;
  logic error_first;
  logic error_second;
  logic counter_wait;
  logic counter_answered;
  logic [31:0] counter_data;

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      read_source <= READ_NONE;
      write_control <= 1'b0;
      error_first <= 1'b0;
    end else if (ahb_hready) begin
      write_control <= transfer && legal && ahb_hwrite && is_control;
      error_first <= transfer && !legal;
      if (transfer && legal && !ahb_hwrite && is_control)
        read_source <= READ_CONTROL;
      else if (transfer && legal && !ahb_hwrite && is_status)
        read_source <= READ_STATUS;
      else if (transfer && legal && !ahb_hwrite && is_counter)
        read_source <= READ_COUNTER;
      else
        read_source <= READ_NONE;
    end else begin
      error_first <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (fabric_reset)
      error_second <= 1'b0;
    else
      error_second <= error_first;
  end

  assign ahb_hreadyout = !error_first && !counter_wait;
  assign ahb_hresp = error_first || error_second;

  // Control register
  logic flush_write;

  assign flush_write = write_control && ahb_hwdata[1];

  always_ff @(posedge hclk) begin
    if (fabric_reset)
      fabric_enable <= 1'b0;
    else if (write_control)
      fabric_enable <= ahb_hwdata[0];
  end

  // Flush handshake
  // A flush written before the previous handshake has returned to zero is queued and requested
  // afterwards. Busy clears at the acknowledge of the last request. While the core is seen in
  // reset nothing is pending there, so the request, the queue and busy are dropped.
  logic flush_busy;
  logic flush_queued;
  logic flush_free;
  logic flush_answered;

  assign flush_free = !fabric_flush_request && !flush_acknowledge_sync;
  assign flush_answered = fabric_flush_request && flush_acknowledge_sync;

  always_ff @(posedge hclk) begin
    if (fabric_reset || in_reset_sync) begin
      fabric_flush_request <= 1'b0;
      flush_queued <= 1'b0;
      flush_busy <= 1'b0;
    end else if (flush_answered) begin
      fabric_flush_request <= 1'b0;
      flush_queued <= flush_queued || flush_write;
      flush_busy <= flush_queued || flush_write;
    end else if (flush_write || flush_queued) begin
      flush_busy <= 1'b1;
      if (flush_free) begin
        fabric_flush_request <= 1'b1;
        flush_queued <= 1'b0;
      end else begin
        flush_queued <= 1'b1;
      end
    end
  end

  // Counter handshake
  // The select loads at the address phase, when the request is always low, and so stays stable
  // while the request is high. While the core is seen in reset a counter read answers zero.
  assign counter_answered = fabric_counter_request && counter_acknowledge_sync;

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      counter_wait <= 1'b0;
      fabric_counter_select <= 2'd0;
    end else if (ahb_hready && transfer && legal && !ahb_hwrite && is_counter) begin
      counter_wait <= 1'b1;
      fabric_counter_select <= ahb_haddr[3:2];
    end else if (counter_wait && (in_reset_sync || counter_answered)) begin
      counter_wait <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (fabric_reset || in_reset_sync || counter_answered)
      fabric_counter_request <= 1'b0;
    else if (counter_wait && !counter_acknowledge_sync)
      fabric_counter_request <= 1'b1;
  end

  always_ff @(posedge hclk) begin
    if (counter_wait && in_reset_sync)
      counter_data <= '0;
    else if (counter_wait && counter_answered)
      counter_data <= counter_holding;
  end

  // Read data
  always_comb begin
    case (read_source)
      READ_CONTROL: ahb_hrdata = {31'b0, fabric_enable};
      READ_STATUS: ahb_hrdata = {29'b0, enabled_sync, init_busy_sync, flush_busy};
      READ_COUNTER: ahb_hrdata = counter_data;
      default: ahb_hrdata = '0;
    endcase
  end

  select_held : assert property (@(posedge hclk) disable iff (fabric_reset !== 1'b0)
    fabric_counter_request && $past(fabric_counter_request) |-> $stable(fabric_counter_select));

endmodule
