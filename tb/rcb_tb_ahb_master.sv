// AHB-Lite master, fabric reset and a second slave on the same bus
module rcb_tb_ahb_master (
  input  logic hclk,
  output logic hresetn,
  output logic hsel,
  output logic [7:0] haddr,
  output logic [1:0] htrans,
  output logic hwrite,
  output logic [2:0] hsize,
  output logic [31:0] hwdata,
  output logic hready,
  input  logic [31:0] hrdata,
  input  logic hreadyout,
  input  logic hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  localparam logic [1:0] BUSY = 2'b01;

  typedef struct {
    logic [1:0] trans;
    bit to_rcb;
    bit write;
    logic [7:0] address;
    logic [2:0] size;
    logic [31:0] wdata;
    int idle_before;
    logic [31:0] rdata;
    int response;
    int waits;
    longint finished;
  } transfer_t;

  transfer_t transfers [int];
  int queue [$];
  int next_id = 0;
  bit done [int];

  int errors = 0;
  int reset_cycles = 0;
  bit checking = 0;
  bit drive_in_reset = 0;
  int other_wait_max = 2;
  longint cycle = 0;
  int low_edges = 0;
  bit in_reset = 0;

  // Bus state
  bit address_valid = 0;
  int address_id;
  bit data_valid = 0;
  int data_id;
  bit data_to_rcb = 0;
  int idle_count = 0;
  int other_waits = 0;
  bit error_first = 0;
  int waits_now = 0;

  // Owner of the data phase, for the HREADY multiplexer
  logic select_rcb = 1'b0;
  logic select_other = 1'b0;
  logic other_ready = 1'b1;

  initial begin
    hresetn = 1'b0;
    hsel = 1'b0;
    haddr = 8'h0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = 32'h0;
  end

  assign hready = select_rcb ? hreadyout : (select_other ? other_ready : 1'b1);

  function automatic int push(bit to_rcb, bit write, logic [7:0] address, logic [2:0] size,
                              logic [31:0] wdata, int idle_before = 0);
    transfer_t transfer;
    transfer.trans = NONSEQ;
    transfer.to_rcb = to_rcb;
    transfer.write = write;
    transfer.address = address;
    transfer.size = size;
    transfer.wdata = wdata;
    transfer.idle_before = idle_before;
    transfer.rdata = 'x;
    transfer.response = -1;
    transfer.waits = 0;
    transfer.finished = 0;
    transfers[next_id] = transfer;
    queue.push_back(next_id);
    return next_id++;
  endfunction

  task automatic wait_for(int id, int limit = 4000);
    int waited;
    waited = 0;
    while (!done.exists(id) && waited < limit) begin
      @(posedge hclk);
      waited++;
    end
    if (!done.exists(id)) begin
      error($sformatf("transfer %0d to %h not finished after %0d cycles", id, transfers[id].address, limit));
      finish(id, ABORTED);
    end
  endtask

  task automatic write(logic [7:0] address, logic [31:0] wdata, output int response);
    int id;
    id = push(1, 1, address, 3'b010, wdata);
    wait_for(id);
    response = transfers[id].response;
  endtask

  task automatic read(logic [7:0] address, output logic [31:0] rdata, output int response);
    int id;
    id = push(1, 0, address, 3'b010, 32'h0);
    wait_for(id);
    rdata = transfers[id].rdata;
    response = transfers[id].response;
  endtask

  // Returns at the edge that releases the reset
  task automatic fabric_reset(int cycles);
    reset_cycles = cycles;
    while (reset_cycles > 0 || in_reset)
      @(posedge hclk);
  endtask

  function automatic void error(string message);
    errors++;
    $display("BENCH ERROR ahb: %s at %0t", message, $time);
  endfunction

  function automatic void finish(int id, int response);
    transfers[id].response = response;
    transfers[id].finished = cycle;
    done[id] = 1;
  endfunction

  always @(posedge hclk) begin
    cycle++;

    // Idle response in reset, once a reset edge has passed
    if (!hresetn && checking && low_edges >= 1 && (hreadyout !== 1'b1 || hresp !== 1'b0))
      error($sformatf("answers hreadyout %b hresp %b in reset", hreadyout, hresp));
    low_edges = hresetn ? 0 : low_edges + 1;

    // Response of the data phase in the cycle that ends here
    if (hresetn && checking) begin
      if (data_valid && data_to_rcb) begin
        if (hreadyout === 1'b0 && hresp === 1'b1) begin
          if (error_first)
            error("first cycle of an ERROR response repeated");
          error_first = 1;
        end else if (hreadyout === 1'b1 && hresp === 1'b1) begin
          if (!error_first)
            error("ERROR response without its first cycle");
        end else if (hreadyout === 1'b1 && hresp === 1'b0) begin
          if (error_first)
            error("second cycle of an ERROR response reads OKAY");
        end else if (!(hreadyout === 1'b0 && hresp === 1'b0)) begin
          error($sformatf("unknown response, hreadyout %b hresp %b", hreadyout, hresp));
        end
      end else if (!data_valid || !data_to_rcb) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          error($sformatf("data phase of no transfer to the block answers hreadyout %b hresp %b", hreadyout, hresp));
      end
    end

    if (!hresetn) begin
      // Transfers in flight at a fabric reset are lost
      if (data_valid)
        finish(data_id, ABORTED);
      if (address_valid)
        finish(address_id, ABORTED);
      data_valid = 0;
      address_valid = 0;
      error_first = 0;
      waits_now = 0;
    end else if (data_valid) begin
      if (hready === 1'b1) begin
        transfers[data_id].rdata = data_to_rcb ? hrdata : 32'h0;
        transfers[data_id].waits = waits_now;
        finish(data_id, (data_to_rcb && hresp === 1'b1) ? ERROR : OKAY);
        data_valid = 0;
        error_first = 0;
        waits_now = 0;
      end else begin
        waits_now++;
        if (!data_to_rcb && other_waits > 0)
          other_waits--;
      end
    end

    // Address phase taken at this edge
    if (address_valid && hready === 1'b1) begin
      data_valid = 1;
      data_id = address_id;
      data_to_rcb = transfers[address_id].to_rcb;
      if (!data_to_rcb)
        other_waits = $urandom_range(other_wait_max);
      hwdata <= transfers[address_id].wdata;
      address_valid = 0;
    end

    select_rcb <= data_valid && data_to_rcb;
    select_other <= data_valid && !data_to_rcb;
    other_ready <= !(data_valid && !data_to_rcb && other_waits > 0);

    // Fabric reset, synchronous to hclk. Transfers still waiting when it starts are dropped.
    if (reset_cycles > 0 && !in_reset) begin
      foreach (queue[k])
        finish(queue[k], ABORTED);
      queue.delete();
    end
    in_reset = reset_cycles > 0;
    if (in_reset) begin
      hresetn <= 1'b0;
      reset_cycles--;
    end else begin
      hresetn <= 1'b1;
    end

    // Next address phase, possibly in the first cycle after a reset
    if (!address_valid && (!in_reset || drive_in_reset) && queue.size() > 0) begin
      if (idle_count < transfers[queue[0]].idle_before) begin
        idle_count++;
      end else begin
        idle_count = 0;
        address_id = queue.pop_front();
        address_valid = 1;
      end
    end
    if (address_valid) begin
      hsel <= transfers[address_id].to_rcb;
      haddr <= transfers[address_id].address;
      htrans <= transfers[address_id].trans;
      hwrite <= transfers[address_id].write;
      hsize <= transfers[address_id].size;
    end else begin
      hsel <= 1'b0;
      htrans <= IDLE;
      haddr <= 8'($urandom);
      hwrite <= 1'($urandom);
      hsize <= 3'b010;
    end
  end

endmodule
