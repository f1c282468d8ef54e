// Output buffer testbench

`timescale 1ns / 1ps

module tb_output_buffer;

  tb_port_buffer #(.REGISTERED(1'b1), .NAME("tb_output_buffer")) bench ();

endmodule
