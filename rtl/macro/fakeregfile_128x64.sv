// Two-clock register file 128x64, behavioural model

// Slot margins at the macro pins, shared by every instance
// The testbench sets enabled while the framers' read timing is trusted and collects the violations.
package fakeregfile_128x64_margin;
  bit enabled = 1'b0;
  int violations = 0;
  string reports [$];
endpackage

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [6:0]  waddr_in,
  input  logic [6:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  // Icarus writes package variables only through an import
  import fakeregfile_128x64_margin::*;

  logic [63:0] mem [128];

  // Write the bits selected by the mask
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Read and hold
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  // Margins of a used half word
  // A write must lead the read that uses it by a late synchronizer's core cycle and the 0.35 ns of clock
  // insertion delay (+memory_write_lead_ps), and the read must lead the overwrite by 0.35 ns
  // (+memory_read_lead_ps), because simulation resolves every synchronizer early.
  real write_lead_ns = 1.291;
  real read_lead_ns = 0.35;

  // The pins do not say which halves a read uses, so reads are grouped into runs: the framer reads one
  // container as 16 or 17 words of one ring in consecutive read clock cycles. A run of 17 belongs to an odd
  // delay, whose first word is used in its upper half and whose last word in its lower half. A run of any
  // other length is cut short by a CPRI reset or reload, whose samples are not used, and is not judged.
  localparam int RUN_WORDS = 17;
  localparam real RUN_GAP_NS = 4.0;

  real         last_write [128][2];
  real         run_time [RUN_WORDS];
  logic [6:0]  run_address [RUN_WORDS];
  real         run_written [RUN_WORDS][2];
  real         run_overwritten [RUN_WORDS][2];
  bit          run_enabled [RUN_WORDS];
  int          run_length;

  initial begin
    int lead_ps;
    if ($value$plusargs("memory_write_lead_ps=%d", lead_ps)) write_lead_ns = lead_ps / 1000.0;
    if ($value$plusargs("memory_read_lead_ps=%d", lead_ps)) read_lead_ns = lead_ps / 1000.0;
    for (int a = 0; a < 128; a++) begin
      last_write[a][0] = -1.0;
      last_write[a][1] = -1.0;
    end
    run_length = 0;
  end

  string instance_name;

  initial instance_name = $sformatf("%m");

  function automatic void violation(string text);
    string report = $sformatf("%s: %s", instance_name, text);
    violations++;
    reports.push_back(report);
    $display("[%10.3f ns] MEMORY MARGIN %s", $realtime, report);
  endfunction

  // Judge the used halves of a finished run
  function automatic void close_run();
    for (int k = 0; k < run_length; k++) begin
      for (int h = 0; h < 2; h++) begin
        bit used = run_length == 16 || (run_length == RUN_WORDS && !(k == 0 && h == 0) &&
                                        !(k == RUN_WORDS - 1 && h == 1));
        if (!used || !run_enabled[k]) continue;
        if (run_written[k][h] >= 0.0 && run_written[k][h] < write_lead_ns)
          violation($sformatf("word %0d half %0d written %.3f ns before its read at %.3f ns, needs %.3f ns",
                              run_address[k], h, run_written[k][h], run_time[k], write_lead_ns));
        if (run_overwritten[k][h] >= 0.0)
          violation($sformatf("word %0d half %0d overwritten %.3f ns after its read at %.3f ns, needs %.3f ns",
                              run_address[k], h, run_overwritten[k][h], run_time[k], read_lead_ns));
      end
    end
    run_length = 0;
  endfunction

  // Record each write and mark the reads of the open run that it follows too closely
  always @(posedge wclk) begin
    if (wen_in) begin
      if (run_length > 0 && $realtime - run_time[run_length - 1] > RUN_GAP_NS) close_run();
      for (int h = 0; h < 2; h++) begin
        if (wmask_in[32 * h +: 32] == 32'h0) continue;
        last_write[waddr_in][h] = $realtime;
        for (int k = 0; k < run_length; k++)
          if (run_address[k] == waddr_in && run_overwritten[k][h] < 0.0 &&
              $realtime - run_time[k] < read_lead_ns)
            run_overwritten[k][h] = $realtime - run_time[k];
      end
    end
  end

  // Add each read to the run, with the time since each half was written
  always @(posedge rclk) begin
    if (ren_in) begin
      if (run_length > 0 && (raddr_in[6:5] != run_address[0][6:5] || run_length == RUN_WORDS ||
                             $realtime - run_time[run_length - 1] > RUN_GAP_NS))
        close_run();
      run_time[run_length] = $realtime;
      run_address[run_length] = raddr_in;
      run_enabled[run_length] = enabled;
      for (int h = 0; h < 2; h++) begin
        run_written[run_length][h] = last_write[raddr_in][h] < 0.0 ? -1.0 : $realtime - last_write[raddr_in][h];
        run_overwritten[run_length][h] = -1.0;
      end
      run_length++;
    end
  end

endmodule
