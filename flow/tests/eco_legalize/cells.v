// ECO legalization test: a clock buffer and a hold buffer in one row
module cells ();
  wire clock, clock_out, data, data_out;
  BUFx4_ASAP7_75t_L clock_buffer (.A(clock), .Y(clock_out));
  BUFx2_ASAP7_75t_R hold_buffer (.A(data), .Y(data_out));
endmodule
