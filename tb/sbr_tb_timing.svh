// Reference phase, delays and limits of the bench

  // Reference phase
  // SYSREF is pulsed in link cycle SYSREF_PHASE of every source extended multiblock. The LEMC reads 0 two
  // edges later, so the release edge is link edge SYSREF_PHASE + 3 + offset. A hyperframe pulse driven in CPRI
  // cycle c marks block 0 from edge c + 2. Link edge k comes 10 to 40 ps after CPRI edge 2k, so pulses in
  // cycles HFP_PHASE (mod 192) start count 0 (mod 64) at the release edge of frame index 0 of every link.
  localparam int SYSREF_PHASE = 90;
  localparam int RELEASE_OFFSET = 16;
  localparam int HFP_PHASE = (2 * (SYSREF_PHASE + 3 + RELEASE_OFFSET) - 2) % (2 * EMB_CYCLES);
  localparam longint HFP_FIRST_CYCLE = 2 * EMB_CYCLES + HFP_PHASE;

  // Second pulse of the start, one ring of 64 samples after the first
  // The framers arm the sample RAM's slot check only at the second of two pulses that agree on the ring's
  // phase, so every run sends two before its links release. The second reloads the counters at the phase
  // that they already have.
  localparam longint HFP_SECOND_CYCLE = HFP_FIRST_CYCLE + 2 * EMB_CYCLES;

  // CPRI reset that restarts the counters 32 samples off the reference count
  localparam int SHIFT_RESET_CYCLES = 40;
  localparam int SHIFT_CYCLES = EMB_CYCLES;
  localparam real SHIFT_REFERENCE_NS = 3000.0;

  // Frame g of a carrier with delay D reaches the bench as absolute sample g + D + lag. Count 0 starts at
  // CPRI edge 2 * release edge, the port registers add one to three cycles and the bench samples one edge
  // later, so the lag is the first value or one more.
  localparam int LAG_FIRST = (2 * ((SYSREF_PHASE + 3 + RELEASE_OFFSET) % EMB_CYCLES) + 2) / 3;

  // LEMC value at which block 0 of an undelayed lane reaches the elastic buffer. Block 0 is driven with LEMC
  // at 4 and registered at the port, and one more stage brings it to the buffer. The specification leaves
  // that stage count to the design, so the value is the one the design shows.
  localparam int BLOCK0_ARRIVAL = 6;
  localparam real SKEW_WAIT_NS = 3000.0;

  // Faults of the lanes test
  // SYSREF moves by SYSREF_STEP link cycles in cycle SYSREF_MOVE_CYCLE of an extended multiblock, SYSREF_MOVES
  // times, which takes the 4-bit error count past 8.
  localparam int SYSREF_STEP = 4;
  localparam int SYSREF_MOVES = 9;
  localparam int SYSREF_MOVE_CYCLE = 20;
  localparam int CRC_FAULTS = 3;
  localparam int BAD_HEADERS_KEPT = 15;
  localparam int BAD_HEADERS_LOST = 16;
  localparam int LOST_BLOCKS = 80;
  localparam int NO_SYSREF_CYCLES = 4 * EMB_CYCLES;

  // CRC faults per lane of link 0 during the hyperframe wait, and the interval of the count reads
  localparam int LONG_CRC_FAULTS [2] = '{255, 171};
  localparam real CRC_POLL_NS = 2000.0;

  // Release offset written just before the final one in the shadow check, outside the release window
  localparam int SHADOW_OFFSET_WRONG = 40;

  // Release offset that leads the final one in the back-to-back writes, also outside the release window
  localparam int SHADOW_OFFSET_FIRST = 80;

  // Fixed resampler delay and fraction of on-grid resampled carriers
  // +rs_delay=N and +rs_fraction=N move them for a run at the ends of the fixed delay. A nonzero fraction makes
  // every output depend on all four taps, so a tap written late or overwritten early changes it.
  int rs_delay = 11;
  int rs_fraction = 0;

  initial begin
    void'($value$plusargs("rs_delay=%d", rs_delay));
    void'($value$plusargs("rs_fraction=%d", rs_fraction));
  end

  // A resampled ring holds new samples later than a direct one, by the fixed delay and the three newer taps
  function automatic real rs_fill_ns();
    return (rs_delay + 3) * 3 * CPRI_PERIOD;
  endfunction

  // Wait before a route may take the slot that a resampler channel leaves, after the response to the write that
  // stops or moves it (32 core cycles, the interface's rule)
  localparam real RETARGET_REUSE_NS = 30.2;

  // Extended multiblocks over which the workload measures throughput
  localparam int WINDOW = 4;

  // Smooth tone for interpolated carriers (16-bit amplitude, period in frames), and the bounds of its radius
  // and of its turn per sample in degrees at CPRI, where the rounding to 15 bits halves the radius
  localparam int SMOOTH_PERIOD = 50;
  localparam real SMOOTH_AMPLITUDE = 12000.0;
  localparam real SMOOTH_RADIUS_MIN = 5980.0;
  localparam real SMOOTH_RADIUS_MAX = 6020.0;
  localparam real SMOOTH_TURN = 360.0 / SMOOTH_PERIOD;
  localparam real SMOOTH_TURN_TOLERANCE = 0.1;

  // Off-grid link, 100 ppm fast, and fill bounds of the resampler
  localparam int OFFGRID_LINK = 3;
  localparam real OFFGRID_PPM = 100.0;
  localparam int FILL_MIN = 3;
  localparam int FILL_MAX = 15;

  // Trim test
  // Link 2 carries the channels, since no other run resamples its streams 0 to 3. Steps are Q6.26 with fractional
  // low halves: 1.19 and 1.032 run fast, 0.83 and 0.969 slow. A channel is re-centred by turning its trim off for
  // TRIM_FIXED_NS, in which it runs in fixed-delay mode at a fraction of one half. A status read shows an output at
  // least TRIM_STATUS_LAG_NS old, and the newest frame written at a lookup left the lanes at most
  // TRIM_LEAD_MAX_NS before it.
  localparam int TRIM_LINK = 2;
  localparam logic [31:0] TRIM_STEPS [CHANNELS] = '{32'h04C0_0D4B, 32'h0350_F00D, 32'h0420_8E3C, 32'h03E0_2A95};
  localparam int TRIM_POLLS = 5;
  localparam real TRIM_POLL_NS = 1600.0;
  localparam int TRIM_RESTART_CHANNEL = 3;
  localparam real TRIM_FIXED_NS = 300.0;
  localparam int TRIM_FIXED_FRACTION = 16'h8000;
  localparam real TRIM_STATUS_LAG_NS = 20.0;
  localparam int TRIM_SKIP_LIMIT = 2 * EMB_FRAMES;
  localparam real TRIM_LEAD_MAX_NS = 400.0;

  // Streams that no other run passes through the resampler
  // test=resampler_grid takes them four at a time, channel ch onto carrier ch of RS_REST_PORT, and starts links 2
  // and 3 for the second round. A fraction of 0.25 brings all four taps of every stream to the port.
  localparam int RS_REST_ROUNDS = 2;
  localparam int RS_REST_LINK [RS_REST_ROUNDS * CHANNELS] = '{0, 1, 1, 1, 1, 1, 2, 3};
  localparam int RS_REST_STREAM [RS_REST_ROUNDS * CHANNELS] = '{4, 0, 1, 3, 4, 5, 5, 4};
  localparam int RS_REST_PORT = 2;
  localparam int RS_REST_FRACTION = 16'h4000;

  // Reset and response timing
  // A core reset in mid-traffic is held long enough for a link FIFO that missed it to fill and drop frames.
  localparam int CORE_RESET_STRETCH = 32;
  localparam real RESET_HOLD_NS = 60.0;
  localparam real CORE_RESET_HOLD_NS = 200.0;
  localparam real SHORT_RESET_NS = 1.5;
  localparam real RESPONSE_TIMEOUT_NS = 3000.0;
  localparam int PACKETS_FOLLOWING = 24;
  localparam real STATUS_POLL_NS = 150.0;
  localparam real RELEASE_TIMEOUT_NS = 4000.0;
  localparam real SETTLE_NS = 600.0;
  localparam real SHADOW_LOAD_NS = 50.0;
  localparam real RECOVERY_TIMEOUT_NS = 3000.0;

  function automatic real watchdog_ns(string test);
    case (test)
      "hyperframe": return 110000.0;
      "latency": return 40000.0;
      "lanes": return 40000.0;
      "packets": return 40000.0;
      "resampler_grid": return 30000.0;
      "delays": return 60000.0;
      "fifo_load": return 40000.0;
      default: return 25000.0;
    endcase
  endfunction

  // Delay range in samples for the reference phase
  // The resampler writes its outputs later than a link's latest and earliest direct writes, so four resampled low
  // ends and three resampled high ends are one sample higher than the direct ones.
  function automatic int delay_min(int carrier, bit resampled);
    case (carrier)
      0: return resampled ? 30 : 29;
      1: return 24;
      2: return resampled ? 19 : 18;
      3: return resampled ? 15 : 14;
      4: return 9;
      default: return resampled ? 4 : 3;
    endcase
  endfunction

  function automatic int delay_max(int carrier, bit resampled = 1'b0);
    case (carrier)
      0: return 63;
      1: return resampled ? 60 : 59;
      2: return 54;
      3: return resampled ? 51 : 50;
      4: return resampled ? 45 : 44;
      default: return 39;
    endcase
  endfunction

  // Margins of the direct ends at their worst starts in ns, from write to read at the low end and from read to
  // overwrite at the high end
  function automatic real margin_min(int carrier);
    case (carrier)
      0, 3: return 3.1;
      1, 4: return 5.8;
      default: return 0.39;
    endcase
  endfunction

  function automatic real margin_max(int carrier);
    case (carrier)
      0: return 21.9;
      1, 4: return 8.4;
      2, 5: return 2.9;
      default: return 5.6;
    endcase
  endfunction

  // Direct ends for a link that releases link_offset_ps later than the reference phase
  // Both ends move up with the release, by one sample for every 8.138 ns. An end moves once its margin less
  // the 0.35 ns guard no longer covers the offset. Resampled ends are paced by the CPRI count and stay.
  localparam real SAMPLE_PERIOD = 3.0 * CPRI_PERIOD;
  localparam real GUARD_NS = 0.35;

  function automatic int direct_min(int carrier, int link);
    real offset = link_offset_ps[link] / 1000.0;
    return delay_min(carrier, 1'b0) + int'($ceil((offset - margin_min(carrier) + GUARD_NS) / SAMPLE_PERIOD));
  endfunction

  function automatic int direct_max(int carrier, int link);
    real offset = link_offset_ps[link] / 1000.0;
    int delay = delay_max(carrier, 1'b0) + int'($floor((offset + margin_max(carrier) - GUARD_NS) / SAMPLE_PERIOD));
    return delay > 63 ? 63 : delay;
  endfunction

  function automatic int delay_middle(int carrier, bit resampled);
    return (delay_min(carrier, resampled) + delay_max(carrier, resampled)) / 2;
  endfunction
