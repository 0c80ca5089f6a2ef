// Frame FIFO high-water mark

module frame_fifo_level (
  input logic       write_clk,
  input logic       read_clk,
  input logic [3:0] write_pointer,
  input logic [3:0] read_pointer,
  input logic       output_valid,
  input logic       write_drop
);

  // Frames held, counting the output register, from +fifo_from_ns on
  int  high = 0;
  int  drops = 0;
  real from_ns = 0.0;

  initial void'($value$plusargs("fifo_from_ns=%f", from_ns));

  function automatic void sample();
    int level = int'(4'(write_pointer - read_pointer)) + int'(output_valid);
    if ($realtime >= from_ns && level > high) high = level;
  endfunction

  always @(posedge write_clk) begin
    sample();
    if (write_drop && $realtime >= from_ns) drops++;
  end

  always @(posedge read_clk) sample();

  final $display("FIFO %m high-water %0d frames, %0d dropped", high, drops);

endmodule

bind sbr_frame_fifo frame_fifo_level u_frame_fifo_level (
  .write_clk     (write_clk),
  .read_clk      (read_clk),
  .write_pointer (write_pointer),
  .read_pointer  (read_pointer),
  .output_valid  (output_valid),
  .write_drop    (write_drop)
);
