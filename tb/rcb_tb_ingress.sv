// One ingress port driver, holding each beat until it is taken
module rcb_tb_ingress
  import rcb_pkg::*;
(
  input  logic clk,
  output logic valid,
  input  logic ready,
  output logic [35:0] addr,
  output logic [3:0] mask,
  output logic [127:0] data
);

  typedef struct {
    beat_t beat;
    int idle_before;
    longint not_before;
  } item_t;

  item_t queue [$];
  int idle_count = 0;
  bit holding = 0;
  int sent = 0;
  longint edges = 0;

  initial begin
    valid = 1'b0;
    addr = '0;
    mask = '0;
    data = '0;
  end

  function automatic void push(beat_t beat, int idle_before = 0, longint not_before = 0);
    item_t item;
    item.beat = beat;
    item.idle_before = idle_before;
    item.not_before = not_before;
    queue.push_back(item);
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !holding;
  endfunction

  task automatic wait_idle();
    while (!idle())
      @(posedge clk);
  endtask

  function automatic void drop();
    queue.delete();
  endfunction

  always @(posedge clk) begin
    edges++;
    if (holding && valid === 1'b1 && ready === 1'b1) begin
      holding = 0;
      sent++;
    end

    if (!holding && queue.size() > 0 && edges >= queue[0].not_before) begin
      if (idle_count < queue[0].idle_before) begin
        idle_count++;
      end else begin
        idle_count = 0;
        holding = 1;
        addr <= queue[0].beat.address;
        mask <= queue[0].beat.mask;
        data <= queue[0].beat.data;
        void'(queue.pop_front());
      end
    end

    if (holding) begin
      valid <= 1'b1;
    end else begin
      valid <= 1'b0;
      addr <= {$urandom, $urandom};
      mask <= 4'($urandom);
      data <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

endmodule
