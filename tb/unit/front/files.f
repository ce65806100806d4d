rtl/rcb_pkg.sv
sim/cells/ICGx1_ASAP7_75t_L.sv
rtl/rcb_clock_gate.sv
rtl/rcb_ingress_fifo.sv
rtl/rcb_allocator.sv
tb/unit/front/front_model_pkg.sv
tb/unit/front/rcb_front_tb.sv
