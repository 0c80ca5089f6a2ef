// Frame FIFO and crossbar trace harness
`timescale 1ps/1ps

module xbar_fifo_trace;

  localparam int CORE_PS = 941;
  localparam int CORE_PHASE_PS = 200;
  localparam int LINK_PS = 5424;

  logic core_clk = 1'b0;
  logic core_rst = 1'b1;
  logic [3:0] link_clk = '0;
  logic [3:0] link_rst = '1;
  logic [3:0] write_valid = '0;
  logic [3:0][197:0] write_data = '0;
  wire [3:0] write_drop;
  wire [3:0] smp_valid;
  wire [3:0] smp_ready;
  wire [3:0][191:0] smp_data;
  wire [3:0][5:0] smp_index;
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

  for (genvar l = 0; l < 4; l++) begin : g_fifo
    sbr_frame_fifo #(.WIDTH(198)) u_fifo (
      .write_clk   (link_clk[l]),
      .write_rst   (link_rst[l]),
      .scan_en     (1'b0),
      .write_valid (write_valid[l]),
      .write_data  (write_data[l]),
      .write_drop  (write_drop[l]),
      .read_clk    (core_clk),
      .read_rst    (core_rst),
      .read_valid  (smp_valid[l]),
      .read_ready  (smp_ready[l]),
      .read_data   ({smp_index[l], smp_data[l]})
    );
  end

  sbr_xbar dut (
    .clk(core_clk),
    .rst(core_rst),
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

  function automatic logic [191:0] frame_data(int link, logic [23:0] frame);
    logic [191:0] data;
    for (int s = 0; s < 6; s++) data[32*s +: 32] = {8'(6 * link + s), frame};
    return data;
  endfunction

  // Run parameters
  int resets;
  int cycles;
  longint link_phase [4];
  int first_edge [4];
  int frames [4];
  int drops [4] = '{default: 0};
  int high_water [4] = '{default: 0};

  // Rising core edges at CORE_PHASE_PS + j * CORE_PS
  initial begin : core_clock
    #(CORE_PHASE_PS);
    forever begin
      core_clk = 1'b1;
      #(CORE_PS / 2);
      core_clk = 1'b0;
      #(CORE_PS - CORE_PS / 2);
    end
  end

  // Each link writes frames 2g and 2g + 1 at link edges first + 3g and first + 3g + 1
  for (genvar l = 0; l < 4; l++) begin : g_link
    initial begin
      longint edges = 0;
      int frame = 0;
      wait (cycles > 0);
      #(link_phase[l]);
      forever begin
        link_clk[l] = 1'b1;
        #(LINK_PS / 2);
        link_clk[l] = 1'b0;
        edges++;
        if (edges >= 4) link_rst[l] = 1'b0;
        if (edges >= first_edge[l] && (edges - first_edge[l]) % 3 != 2 && frame < frames[l]) begin
          write_valid[l] = 1'b1;
          write_data[l] = {6'(frame), frame_data(l, 24'(frame))};
          frame++;
        end else begin
          write_valid[l] = 1'b0;
        end
        #(LINK_PS / 2);
      end
    end

    always @(posedge link_clk[l]) if (write_drop[l]) drops[l]++;

    // Count the entries in use as the write side sees them at each write
    always @(posedge link_clk[l]) begin
      logic [3:0] seen;
      int level;
      seen = g_fifo[l].u_fifo.read_gray_sync;
      for (int b = 2; b >= 0; b--) seen[b] = seen[b] ^ seen[b + 1];
      level = int'(4'(g_fifo[l].u_fifo.write_pointer - seen)) + 1;
      if (write_valid[l] && !write_drop[l] && level > high_water[l]) high_water[l] = level;
    end
  end

  initial begin : run
    string schedule_path;
    string response_path;
    int schedule;
    int response;
    int fields;
    logic [215:0] route_word;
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
    for (int l = 0; l < 4; l++) begin
      fields = $fscanf(schedule, "%d %d %d\n", link_phase[l], first_edge[l], frames[l]);
      if (fields != 3) $fatal(1, "bad link line %0d", l);
    end
    route = route_word;

    // Release the core reset after a number of core edges, then drive the resampler per cycle
    repeat (resets) @(posedge core_clk);
    #1 core_rst = 1'b0;
    for (int j = 0; j < cycles; j++) begin
      fields = $fscanf(schedule, "%h %h %h %h %h\n", out_valid, out_port, out_carrier, out_channel, out_count);
      if (fields != 5) $fatal(1, "bad schedule line %0d", j);
      rs_out_valid = out_valid;
      rs_out_port = out_port;
      rs_out_carrier = out_carrier;
      rs_out_index = out_count[5:0];
      rs_out_data = {6'b110000, out_channel, out_count};
      @(posedge core_clk);
      #2;
      $fwrite(response, "%h %h", smp_ready, mem_wr_enable);
      for (int m = 0; m < 8; m++) $fwrite(response, " %h %h %h", mem_wr_address[m], mem_wr_data[m], mem_wr_mask[m]);
      $fwrite(response, " %h %h %h %h\n", rs_in_valid, rs_in_channel, rs_in_index, rs_in_data);
    end
    $fclose(response);
    $display("TRACE-DONE %0d cycles, high water %0d %0d %0d %0d, drops %0d %0d %0d %0d", cycles, high_water[0],
             high_water[1], high_water[2], high_water[3], drops[0], drops[1], drops[2], drops[3]);
    $finish;
  end

endmodule
