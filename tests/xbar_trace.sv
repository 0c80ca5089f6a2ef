// Crossbar trace harness
`timescale 1ns/1ps

module xbar_trace;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [3:0] smp_valid = '0;
  wire [3:0] smp_ready;
  logic [3:0][191:0] smp_data = '0;
  logic [3:0][5:0] smp_index = '0;
  logic [23:0][8:0] route = '0;
  wire rs_in_valid;
  wire [1:0] rs_in_channel;
  wire [5:0] rs_in_index;
  wire [31:0] rs_in_data;
  logic rs_out_valid = 1'b0;
  wire rs_out_ready;
  logic [1:0] rs_out_port = '0;
  logic [2:0] rs_out_carrier = '0;
  logic [5:0] rs_out_index = '0;
  logic [31:0] rs_out_data = '0;
  wire [3:0] rs_restart;
  wire [7:0] mem_wr_enable;
  wire [7:0][6:0] mem_wr_address;
  wire [7:0][63:0] mem_wr_data;
  wire [7:0][63:0] mem_wr_mask;

  sbr_xbar dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .smp_index(smp_index),
    .link_released(4'b1111),
    .route(route),
    .rs_in_valid(rs_in_valid),
    .rs_in_channel(rs_in_channel),
    .rs_in_index(rs_in_index),
    .rs_in_data(rs_in_data),
    .rs_out_valid(rs_out_valid),
    .rs_out_ready(rs_out_ready),
    .rs_out_port(rs_out_port),
    .rs_out_carrier(rs_out_carrier),
    .rs_out_index(rs_out_index),
    .rs_out_data(rs_out_data),
    .rs_restart(rs_restart),
    .mem_wr_enable(mem_wr_enable),
    .mem_wr_address(mem_wr_address),
    .mem_wr_data(mem_wr_data),
    .mem_wr_mask(mem_wr_mask)
  );

  always #5 clk = ~clk;

  // Sample of stream s in frame F of link l, as the model writes it
  function automatic logic [191:0] frame_data(int link, logic [23:0] frame);
    logic [191:0] data;
    for (int s = 0; s < 6; s++) data[32*s +: 32] = {8'(6 * link + s), frame};
    return data;
  endfunction

  initial begin : run
    string schedule_path;
    string response_path;
    int schedule;
    int response;
    int cycles;
    int resets;
    int fields;
    logic [215:0] route_word;
    logic [3:0] valid_word;
    logic [23:0] frame [4];
    logic out_valid;
    logic [1:0] out_port;
    logic [2:0] out_carrier;
    logic [1:0] out_channel;
    logic [23:0] out_count;

    if (!$value$plusargs("schedule=%s", schedule_path)) $fatal(1, "no +schedule");
    if (!$value$plusargs("response=%s", response_path)) $fatal(1, "no +response");
    schedule = $fopen(schedule_path, "r");
    if (schedule == 0) $fatal(1, "cannot open %s", schedule_path);
    response = $fopen(response_path, "w");
    fields = $fscanf(schedule, "%d %d %h\n", cycles, resets, route_word);
    if (fields != 3) $fatal(1, "bad schedule header");
    route = route_word;

    // Hold reset, then drive one schedule line per cycle just after each rising edge
    repeat (resets) @(posedge clk);
    #1 rst = 1'b0;
    for (int j = 0; j < cycles; j++) begin
      fields = $fscanf(schedule, "%h %h %h %h %h %h %h %h %h %h %h\n", valid_word, frame[0], frame[1], frame[2],
                       frame[3], out_valid, out_port, out_carrier, out_channel, out_count, route_word);
      if (fields != 11) $fatal(1, "bad schedule line %0d", j);
      route = route_word;
      smp_valid = valid_word;
      for (int l = 0; l < 4; l++) begin
        smp_data[l] = frame_data(l, frame[l]);
        smp_index[l] = frame[l][5:0];
      end
      rs_out_valid = out_valid;
      rs_out_port = out_port;
      rs_out_carrier = out_carrier;
      rs_out_index = out_count[5:0];
      rs_out_data = {6'b110000, out_channel, out_count};
      @(posedge clk);
      #2;
      $fwrite(response, "%h %h", smp_ready, mem_wr_enable);
      for (int m = 0; m < 8; m++) $fwrite(response, " %h %h %h", mem_wr_address[m], mem_wr_data[m], mem_wr_mask[m]);
      $fwrite(response, " %h %h %h %h\n", rs_in_valid, rs_in_channel, rs_in_index, rs_in_data);
    end
    $fclose(response);
    $display("TRACE-DONE %0d cycles", cycles);
    $finish;
  end

endmodule
