// Reduction combining buffer: four ingress ports, two accumulation banks, drain to L2, AHB-Lite registers
module rcb
  import rcb_pkg::*;
#(
  parameter int ADDER_LANES = 4
) (
  // Clocks and core reset
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,

  // Ingress port 0
  input  logic ingress0_valid,
  output logic ingress0_ready,
  input  logic [35:0] ingress0_addr,
  input  logic [3:0] ingress0_mask,
  input  logic [127:0] ingress0_data,

  // Ingress port 1
  input  logic ingress1_valid,
  output logic ingress1_ready,
  input  logic [35:0] ingress1_addr,
  input  logic [3:0] ingress1_mask,
  input  logic [127:0] ingress1_data,

  // Ingress port 2
  input  logic ingress2_valid,
  output logic ingress2_ready,
  input  logic [35:0] ingress2_addr,
  input  logic [3:0] ingress2_mask,
  input  logic [127:0] ingress2_data,

  // Ingress port 3
  input  logic ingress3_valid,
  output logic ingress3_ready,
  input  logic [35:0] ingress3_addr,
  input  logic [3:0] ingress3_mask,
  input  logic [127:0] ingress3_data,

  // L2 reduction requests
  output logic l2_req_valid,
  output logic [30:0] l2_req_addr,
  output logic [7:0] l2_req_mask,
  output logic [255:0] l2_req_data,
  input  logic l2_credit,
  output logic l2_link_reset,

  // AHB-Lite register slave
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

  // Scan
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic reset;
  logic reset_next;

  // Ingress FIFOs
  logic [3:0] in_valid;
  logic [3:0] in_ready;
  beat_t in_beat [4];
  logic [3:0] head_valid;
  beat_t head_beat [4];
  logic [3:0] pop;
  logic [3:0] fifo_empty;
  logic accept_open;

  assign in_valid = {ingress3_valid, ingress2_valid, ingress1_valid, ingress0_valid};
  assign in_beat[0] = '{address: ingress0_addr, mask: ingress0_mask, data: ingress0_data};
  assign in_beat[1] = '{address: ingress1_addr, mask: ingress1_mask, data: ingress1_data};
  assign in_beat[2] = '{address: ingress2_addr, mask: ingress2_mask, data: ingress2_data};
  assign in_beat[3] = '{address: ingress3_addr, mask: ingress3_mask, data: ingress3_data};
  assign ingress0_ready = in_ready[0];
  assign ingress1_ready = in_ready[1];
  assign ingress2_ready = in_ready[2];
  assign ingress3_ready = in_ready[3];

  for (genvar port = 0; port < 4; port++) begin : g_ingress
    rcb_ingress_fifo u_fifo (
      .clk(clk),
      .reset(reset),
      .reset_next(reset_next),
      .scan_enable(scan_en),
      .in_valid(in_valid[port]),
      .in_ready(in_ready[port]),
      .in_beat(in_beat[port]),
      .accept_open(accept_open),
      .head_valid(head_valid[port]),
      .head_beat(head_beat[port]),
      .pop(pop[port]),
      .empty(fifo_empty[port])
    );
  end

  // Allocators and crossbar
  logic grant_enable;
  logic [1:0] second_half_pending;
  logic [1:0] line_buffer_free [2];
  logic [1:0] bank_load;
  beat_t bank_beat [2];

  rcb_allocator #(
    .ADDER_LANES(ADDER_LANES)
  ) u_allocator (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_en),
    .head_valid(head_valid),
    .head_beat(head_beat),
    .pop(pop),
    .grant_enable(grant_enable),
    .second_half_pending(second_half_pending),
    .line_buffer_free(line_buffer_free),
    .bank_load(bank_load),
    .bank_beat(bank_beat)
  );

  // Accumulation banks
  logic [1:0] bank_init_busy;
  logic [1:0] bank_walk_busy;
  logic [1:0] bank_pipeline_empty;
  logic [1:0] bank_line_buffer_empty;
  logic [1:0] bank_evicted;
  logic walk_start;
  logic [1:0] line_valid;
  logic [23:0] line_tag [2];
  logic [5:0] line_index [2];
  logic [7:0] line_touched [2];
  logic [255:0] line_data [2];
  logic [1:0] line_pop;

  rcb_bank #(
    .ADDER_LANES(ADDER_LANES),
    .BANK(0)
  ) u_bank0 (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_en),
    .load(bank_load[0]),
    .beat(bank_beat[0]),
    .second_half_pending(second_half_pending[0]),
    .line_buffer_free(line_buffer_free[0]),
    .init_busy(bank_init_busy[0]),
    .walk_start(walk_start),
    .walk_busy(bank_walk_busy[0]),
    .pipeline_empty(bank_pipeline_empty[0]),
    .line_buffer_empty(bank_line_buffer_empty[0]),
    .evicted(bank_evicted[0]),
    .line_valid(line_valid[0]),
    .line_tag(line_tag[0]),
    .line_index(line_index[0]),
    .line_touched(line_touched[0]),
    .line_data(line_data[0]),
    .line_pop(line_pop[0])
  );

  rcb_bank #(
    .ADDER_LANES(ADDER_LANES),
    .BANK(1)
  ) u_bank1 (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_en),
    .load(bank_load[1]),
    .beat(bank_beat[1]),
    .second_half_pending(second_half_pending[1]),
    .line_buffer_free(line_buffer_free[1]),
    .init_busy(bank_init_busy[1]),
    .walk_start(walk_start),
    .walk_busy(bank_walk_busy[1]),
    .pipeline_empty(bank_pipeline_empty[1]),
    .line_buffer_empty(bank_line_buffer_empty[1]),
    .evicted(bank_evicted[1]),
    .line_valid(line_valid[1]),
    .line_tag(line_tag[1]),
    .line_index(line_index[1]),
    .line_touched(line_touched[1]),
    .line_data(line_data[1]),
    .line_pop(line_pop[1])
  );

  // Drain and L2 link
  logic drain_empty;
  logic request_sent;

  rcb_drain u_drain (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_en),
    .line_valid(line_valid),
    .line_tag(line_tag),
    .line_index(line_index),
    .line_touched(line_touched),
    .line_data(line_data),
    .line_pop(line_pop),
    .l2_req_valid(l2_req_valid),
    .l2_req_addr(l2_req_addr),
    .l2_req_mask(l2_req_mask),
    .l2_req_data(l2_req_data),
    .l2_credit(l2_credit),
    .link_reset(reset),
    .l2_link_reset(l2_link_reset),
    .empty(drain_empty),
    .request_sent(request_sent)
  );

  // Core control and clock crossings
  logic fabric_enable;
  logic fabric_flush_request;
  logic fabric_counter_request;
  logic [1:0] fabric_counter_select;
  logic flush_acknowledge;
  logic counter_acknowledge;
  logic [31:0] counter_holding;
  logic core_init_busy;
  logic core_enabled;
  logic core_in_reset;

  rcb_core_control u_core_control (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_en),
    .reset(reset),
    .reset_next(reset_next),
    .fabric_enable(fabric_enable),
    .fabric_flush_request(fabric_flush_request),
    .fabric_counter_request(fabric_counter_request),
    .fabric_counter_select(fabric_counter_select),
    .flush_acknowledge(flush_acknowledge),
    .counter_acknowledge(counter_acknowledge),
    .counter_holding(counter_holding),
    .core_init_busy(core_init_busy),
    .core_enabled(core_enabled),
    .core_in_reset(core_in_reset),
    .fifo_empty(fifo_empty),
    .bank_init_busy(bank_init_busy),
    .bank_walk_busy(bank_walk_busy),
    .bank_pipeline_empty(bank_pipeline_empty),
    .bank_line_buffer_empty(bank_line_buffer_empty),
    .drain_empty(drain_empty),
    .bank_load(bank_load),
    .bank_evicted(bank_evicted),
    .request_sent(request_sent),
    .grant_enable(grant_enable),
    .accept_open(accept_open),
    .walk_start(walk_start)
  );

  // Register slave
  rcb_ahb_slave u_ahb_slave (
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .fabric_enable(fabric_enable),
    .fabric_flush_request(fabric_flush_request),
    .fabric_counter_request(fabric_counter_request),
    .fabric_counter_select(fabric_counter_select),
    .flush_acknowledge(flush_acknowledge),
    .counter_acknowledge(counter_acknowledge),
    .counter_holding(counter_holding),
    .core_init_busy(core_init_busy),
    .core_enabled(core_enabled),
    .core_in_reset(core_in_reset)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
