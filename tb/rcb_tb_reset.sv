// Core reset pin, asserted and released at any point of the clock period
module rcb_tb_reset (
  input  logic clk,
  input  logic hclk,
  output logic rst_n
);

  longint asserted_at = 0;
  longint released_at = 0;
  int pulses = 0;

  initial rst_n = 1'b0;

  // Low for exactly the given time from now
  task automatic pulse(realtime length);
    rst_n = 1'b0;
    asserted_at = $time;
    pulses++;
    #(length);
    rst_n = 1'b1;
    released_at = $time;
  endtask

  task automatic hold();
    rst_n = 1'b0;
    asserted_at = $time;
    pulses++;
  endtask

  task automatic release_now();
    rst_n = 1'b1;
    released_at = $time;
  endtask

endmodule
