// Test sequences

  localparam logic [LINKS-1:0] ALL_LINKS = '1;

  // Saved register model, to program the design again after a core reset
  int saved_release_offset [LINKS];
  bit saved_off_grid [LINKS];
  route_t saved_route [LINKS][STREAMS];
  int saved_delay [PORTS][CARRIERS];
  rs_ctrl_t saved_rs [CHANNELS];
  logic [31:0] saved_step [CHANNELS];
  logic [LINKS-1:0] active_links = '0;
  bit design_started = 1'b0;
  int core_resets = 0;

  // Link status and counts that a run must end with
  // A link reset clears the link's counts, and every test adds the events that it causes. A link whose clock
  // never runs is not read, because its flops never see their reset.
  logic [4:0] final_status [LINKS] = '{default: 5'b11111};
  logic [23:0] expected_count [LINKS] = '{default: '0};

  // Link cycle at the last release of each link reset
  longint reset_release_cycle [LINKS] = '{default: 0};

  for (genvar l = 0; l < LINKS; l++) begin : g_count_clear
    always @(negedge jlink_rst_n[l]) expected_count[l] = '0;
    always @(posedge jlink_rst_n[l]) reset_release_cycle[l] = link_cycle[l];
  end

  function automatic void count_crc_errors(int link, int lane, int errors);
    expected_count[link][8 * lane +: 8] += 8'(errors);
  endfunction

  function automatic void count_sysref_errors(int link, int errors);
    expected_count[link][19:16] += 4'(errors);
  endfunction

  function automatic void count_overflows(int link, int overflows);
    expected_count[link][23:20] += 4'(overflows);
  endfunction

  // Compare LINK_STATUS and LINK_COUNT of every running link with the expectation
  task automatic check_link_registers();
    logic [31:0] status;
    logic [31:0] count;
    for (int l = 0; l < LINKS; l++) begin
      logic [4:0] expected = jlink_rst_n[l] ? final_status[l] : 5'b00000;
      if (!link_clock_on[l]) continue;
      register_read(REG_LINK_STATUS + 16'(l), status);
      register_read(REG_LINK_COUNT + 16'(l), count);
      if (status != 32'(expected) || count != 32'(expected_count[l]))
        fail($sformatf("link %0d ends with status %02h and counts %06h, expected %02h and %06h", l, status, count,
                       expected, expected_count[l]));
      else
        note($sformatf("link %0d ends with status %02h and counts %06h", l, status, count));
    end
  endtask

  // Test step server
  // The long sequences below run in this one process, and the tests queue them through small wrappers. The
  // simulator expands a task at every place that calls it, so this keeps the bench quick to build.
  localparam int STEP_START_DESIGN = 0;
  localparam int STEP_CONFIGURE_WORKLOAD = 1;
  localparam int STEP_START_CHECKING = 2;
  localparam int STEP_WAIT_RELEASED = 3;
  localparam int STEP_WAIT_SLOTS = 4;
  localparam int STEP_RESET_LINKS = 5;
  localparam int STEP_RESET_CORE = 6;
  localparam int STEP_RESET_CPRI = 7;
  localparam int STEP_RESET_CPRI_SHIFTED = 8;

  typedef struct {
    int kind;
    logic [LINKS-1:0] links;
    bit flag;
    int samples;
    real timeout_ns;
    string what;
  } step_t;

  step_t step_queue [$];
  int steps_requested = 0;
  int steps_done = 0;

  initial begin : step_server
    step_t step;
    forever begin
      wait (steps_requested > steps_done);
      step = step_queue.pop_front();
      case (step.kind)
        STEP_START_DESIGN: do_start_design(step.links);
        STEP_CONFIGURE_WORKLOAD: do_configure_workload(step.links, step.flag);
        STEP_START_CHECKING: do_start_checking(step.links);
        STEP_WAIT_RELEASED: do_wait_released(step.links, step.timeout_ns);
        STEP_WAIT_SLOTS: do_wait_slots(step.samples, step.timeout_ns, step.what);
        STEP_RESET_LINKS: do_reset_links(step.links);
        STEP_RESET_CORE: do_reset_core();
        STEP_RESET_CPRI_SHIFTED: do_reset_cpri_shifted();
        default: do_reset_cpri(step.flag);
      endcase
      steps_done++;
    end
  end

  task automatic run_step(int kind, logic [LINKS-1:0] links = '0, bit flag = 1'b0, int samples = 0,
                          real timeout_ns = 0.0, string what = "");
    step_t step = '{kind: kind, links: links, flag: flag, samples: samples, timeout_ns: timeout_ns, what: what};
    int number = steps_requested;
    step_queue.push_back(step);
    steps_requested++;
    wait (steps_done > number);
  endtask

  task automatic start_design(logic [LINKS-1:0] links);
    run_step(STEP_START_DESIGN, links);
  endtask

  task automatic configure_workload(logic [LINKS-1:0] links, bit resampled);
    run_step(STEP_CONFIGURE_WORKLOAD, links, resampled);
  endtask

  task automatic start_checking(logic [LINKS-1:0] links);
    run_step(STEP_START_CHECKING, links);
  endtask

  task automatic wait_released(logic [LINKS-1:0] links, real timeout_ns);
    run_step(STEP_WAIT_RELEASED, links, 1'b0, 0, timeout_ns);
  endtask

  task automatic wait_slots(int samples, real timeout_ns, string what);
    run_step(STEP_WAIT_SLOTS, '0, 1'b0, samples, timeout_ns, what);
  endtask

  task automatic reset_links(logic [LINKS-1:0] links);
    run_step(STEP_RESET_LINKS, links);
  endtask

  task automatic reset_core();
    run_step(STEP_RESET_CORE);
  endtask

  task automatic reset_cpri(bit realign = 1'b1);
    run_step(STEP_RESET_CPRI, '0, realign);
  endtask

  // Stream of each link that goes through the resampler in the workload
  function automatic int workload_rs_stream(int link);
    case (link)
      0: return 1;
      1: return 2;
      2: return 4;
      default: return 5;
    endcase
  endfunction

  // Release the resets, send the first hyperframe pulse and program the release offsets
  task automatic do_start_design(logic [LINKS-1:0] links);
    active_links = links;
    design_started = 1'b1;
    case_lanes_active = lane_delay[0] == 0 && lane_delay[1] == 0;
    for (int s = 0; s < STREAMS; s++)
      if (stream_smooth[0][s]) case_lanes_active = 1'b0;
    #(30.0);
    @(posedge cpri_clk);
    #(0.3);
    cpri_rst_n = 1'b1;
    #(3.1);
    core_rst_n = 1'b1;
    for (int l = 0; l < LINKS; l++)
      if (links[l]) jlink_rst_n[l] = 1'b1;
    allow_cpri_disturbance(1'b1);
    schedule_hfp(HFP_FIRST_CYCLE);
    schedule_hfp(HFP_SECOND_CYCLE);
    register_check(REG_ID, ID_VALUE);
    note("core out of reset, ID read");
    for (int l = 0; l < LINKS; l++)
      if (links[l]) set_link(l, RELEASE_OFFSET, 1'b0);
  endtask

  // Link l stream s goes to carrier c = (s + 2l + 1) mod 6 of port (l + c) mod 4, so every stream lands on
  // another carrier number and each slot has one source. With resampling, one stream of each link passes
  // channel l in fixed-delay mode at a step of one and no fraction. Every delay is the middle of its range.
  task automatic do_configure_workload(logic [LINKS-1:0] links, bit resampled);
    /*verilator unroll_disable*/
    for (int l = 0; l < LINKS; l++) begin
      if (!links[l]) continue;
      for (int s = 0; s < STREAMS; s++) begin
        int carrier = (s + 2 * l + 1) % CARRIERS;
        set_delay((l + carrier) % PORTS, carrier, delay_middle(carrier, resampled && s == workload_rs_stream(l)));
      end
    end
    wait_delays_loaded();

    /*verilator unroll_disable*/
    for (int l = 0; l < LINKS; l++) begin
      if (!links[l]) continue;
      /*verilator unroll_disable*/
      for (int s = 0; s < STREAMS; s++) begin
        int carrier = (s + 2 * l + 1) % CARRIERS;
        int port = (l + carrier) % PORTS;
        if (resampled && s == workload_rs_stream(l)) begin
          set_rs(l, rs_channel(port, carrier, rs_delay, rs_fraction, 1'b0));
          set_route(l, s, resampled_route(l));
        end else begin
          set_route(l, s, direct_route(port, carrier));
        end
      end
    end
    note("configuration written");
  endtask

  // Wait until every container reads with the delays just written
  // A container keeps the delay it started with, so a route that writes a ring waits one basic frame more.
  task automatic wait_delays_loaded();
    #(SHADOW_LOAD_NS + FRAME_BLOCKS * CPRI_PERIOD);
  endtask

  // Wait for the reference pulses and the release of the links, then check every routed carrier
  // The settling time covers the ring after the second pulse, whose reload the ports show a few cycles later.
  task automatic do_start_checking(logic [LINKS-1:0] links);
    do_wait_released(links, RELEASE_TIMEOUT_NS);
    wait_cpri_cycle(HFP_SECOND_CYCLE);
    #(SETTLE_NS);
    allow_cpri_disturbance(1'b0);
    arm_all();
    do_wait_slots(EMB_FRAMES, RECOVERY_TIMEOUT_NS, "first check");
  endtask

  // Wait until just after CPRI edge `cycle`
  task automatic wait_cpri_cycle(longint cycle);
    real target = cpri_edge_time(cycle) + 0.1;
    if (target > $realtime) #(target - $realtime);
  endtask

  // Save and restore the register model around a core reset
  function automatic void save_registers();
    saved_release_offset = cfg_release_offset;
    saved_off_grid = cfg_off_grid;
    saved_route = cfg_route;
    saved_delay = cfg_delay;
    saved_rs = cfg_rs;
    saved_step = cfg_step;
  endfunction

  // Every delay is written and loaded before a channel or route writes a ring, so that no ring slot is read
  // and written at once while a delay is still 0.
  task automatic restore_registers();
    for (int l = 0; l < LINKS; l++)
      if (active_links[l]) set_link(l, saved_release_offset[l], saved_off_grid[l]);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < CARRIERS; c++)
        if (saved_delay[p][c] != 0) set_delay(p, c, saved_delay[p][c]);
    wait_delays_loaded();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (saved_step[ch] != STEP_ONE) set_step(ch, saved_step[ch]);
      if (saved_rs[ch] != '0) set_rs(ch, saved_rs[ch]);
    end
    /*verilator unroll_disable*/
    for (int l = 0; l < LINKS; l++)
      for (int s = 0; s < STREAMS; s++)
        if (saved_route[l][s] != '0) set_route(l, s, saved_route[l][s]);
  endtask

  // Reset link domains alone in mid-traffic
  // The lanes keep running through the reset, so the first cycle after it already carries blocks.
  task automatic do_reset_links(logic [LINKS-1:0] links);
    logic [4:0] status;
    for (int l = 0; l < LINKS; l++)
      if (links[l]) disarm_link(l);
    #(0.77);
    for (int l = 0; l < LINKS; l++)
      if (links[l]) jlink_rst_n[l] = 1'b0;
    note($sformatf("link reset asserted on links %b", links));
    #(RESET_HOLD_NS);
    for (int l = 0; l < LINKS; l++) begin
      if (!links[l]) continue;
      read_link_status(l, status);
      if (status != 5'b0) fail($sformatf("link %0d status %05b in link reset", l, status));
    end
    for (int l = 0; l < LINKS; l++) begin
      if (!links[l]) continue;
      @(posedge jlink_clk[l]);
      #(0.5);
      jlink_rst_n[l] = 1'b1;
    end
    note("link reset released");
    do_wait_released(links, RELEASE_TIMEOUT_NS);
    #(SETTLE_NS);
    for (int l = 0; l < LINKS; l++)
      if (links[l]) arm_link(l);
    do_wait_slots(EMB_FRAMES, RECOVERY_TIMEOUT_NS, "after link reset");
  endtask

  // Reset the core domain alone in mid-traffic
  // A read of one link's status is already offered when the reset ends, and must be answered once the core is
  // out of reset. The link keeps its release through the reset and restarts only when the load level, rising no
  // earlier than a core cycle before pkt_in_ready, brings it the reset value of its release offset. The level's
  // synchronizer, the restart one link cycle after the load and the status synchronizer take at least two link
  // periods and a core cycle, so an answer complete within two link periods of pkt_in_ready must show the link
  // released.
  task automatic do_reset_core();
    logic [7:0] tag;
    logic [32:0] words [$];
    response_t expected;
    int number;
    int link = (core_resets + 1) % LINKS;
    real ready_time;
    real answer_ns;
    wait_all_responses();
    disarm_all();
    save_registers();
    while (!active_links[link]) link = (link + 1) % LINKS;
    core_resets++;
    #(0.37);
    core_rst_n = 1'b0;
    clear_register_model();
    note("core reset asserted");
    tag = next_tag++;
    words.push_back({1'b1, packet_header(OPCODE_READ, tag, REG_LINK_STATUS + 16'(link))});
    expected = expect_response(tag, RESPONSE_READ, 4'd0, REG_LINK_STATUS + 16'(link));
    send_request(words, expected, number);
    #(CORE_RESET_HOLD_NS);
    @(posedge core_clk);
    #(0.1);
    core_rst_n = 1'b1;
    note($sformatf("core reset released with a read of link %0d status waiting", link));
    wait (pkt_in_ready);
    ready_time = $realtime;
    wait_response(number);
    answer_ns = response_time[number % 256] - ready_time;
    if (answer_ns >= 2 * link_period[link]) begin
      note($sformatf("link %0d status %02h answered %.3f ns after pkt_in_ready, too late to judge", link,
                     response_data[number % 256][4:0], answer_ns));
    end else if (response_data[number % 256] != 32'(final_status[link])) begin
      fail($sformatf("link %0d status %02h answered %.3f ns after pkt_in_ready, expected %02h", link,
                     response_data[number % 256][4:0], answer_ns, final_status[link]));
    end else begin
      note($sformatf("link %0d kept its release through the core reset (status %02h, %.3f ns after pkt_in_ready)",
                     link, response_data[number % 256][4:0], answer_ns));
    end
    restore_registers();
    note("configuration written again");
    do_wait_released(active_links, RELEASE_TIMEOUT_NS);
    #(SETTLE_NS);
    arm_all();
    do_wait_slots(EMB_FRAMES, RECOVERY_TIMEOUT_NS, "after core reset");
  endtask

  // Reset the CPRI domain alone in mid-traffic
  // The counters restart at zero. With realign, a hyperframe pulse stands in the first cycle after the reset and
  // falls on a reference position, so the carriers must come back at their old offsets.
  task automatic do_reset_cpri(bit realign = 1'b1);
    longint pulse;
    allow_cpri_disturbance(1'b1);
    disarm_all();
    #(0.41);
    cpri_rst_n = 1'b0;
    note("CPRI reset asserted");
    pulse = next_reference_cycle(cpri_cycle + longint'(RESET_HOLD_NS / CPRI_PERIOD));
    if (realign) schedule_hfp(pulse);
    #(cpri_edge_time(pulse) - CPRI_PERIOD / 2.0 - $realtime);
    cpri_rst_n = 1'b1;
    note(realign ? "CPRI reset released with a hyperframe pulse in the next cycle" : "CPRI reset released");
    if (!realign) return;
    wait_cpri_cycle(pulse + 2 * EMB_CYCLES);
    allow_cpri_disturbance(1'b0);
    arm_all();
    do_wait_slots(EMB_FRAMES, RECOVERY_TIMEOUT_NS, "after CPRI reset");
  endtask

  task automatic reset_cpri_shifted();
    run_step(STEP_RESET_CPRI_SHIFTED);
  endtask

  // Reset the CPRI domain so that its counters restart 32 samples off the reference count
  // A pulse in the first cycle after the reset starts the shifted count, so the framers read every ring half an
  // extended multiblock away from the reference, and the outputs are not specified. The simulation must go on.
  // A pulse on the reference phase about 3 us later and an agreeing one a ring after it restore the count, and
  // every sample must be right from then on.
  task automatic do_reset_cpri_shifted();
    longint pulse;
    longint reference;
    allow_cpri_disturbance(1'b1);
    disarm_all();
    #(0.41);
    cpri_rst_n = 1'b0;
    pulse = next_reference_cycle(cpri_cycle + SHIFT_RESET_CYCLES) + SHIFT_CYCLES;
    schedule_hfp(pulse);
    #(cpri_edge_time(pulse) - CPRI_PERIOD / 2.0 - $realtime);
    cpri_rst_n = 1'b1;
    note($sformatf("CPRI reset released with a pulse %0d cycles off the reference in the next cycle", SHIFT_CYCLES));
    reference = next_reference_cycle(pulse + longint'(SHIFT_REFERENCE_NS / CPRI_PERIOD));
    schedule_hfp(reference);
    schedule_hfp(reference + 2 * EMB_CYCLES);
    wait_cpri_cycle(reference);
    note("hyperframe pulse on the reference phase");
    wait_cpri_cycle(reference + 4 * EMB_CYCLES);
    allow_cpri_disturbance(1'b0);
    arm_all();
    do_wait_slots(EMB_FRAMES, RECOVERY_TIMEOUT_NS, "after a CPRI reset off the reference");
  endtask

  // Sustained workload: 24 carriers from four links, four of them resampled
  // The crossbar input cannot be seen from the ports, so a frame counts as delivered when all six of its
  // samples reach CPRI correct. Each sample is read exactly once, because the CPRI sample rate equals the
  // frame rate, so the count over whole extended multiblocks is a lower bound of the frames delivered.
  task automatic test_workload();
    longint first_emb [LINKS];
    real words_per_cycle = 2.0;
    int carriers = 0;
    int fault_count [CHANNELS];
    logic [31:0] link_count [LINKS];
    logic [31:0] status;

    start_design(ALL_LINKS);
    configure_workload(ALL_LINKS, 1'b1);
    start_checking(ALL_LINKS);

    // Measure over whole extended multiblocks
    for (int ch = 0; ch < CHANNELS; ch++) begin
      register_read(REG_RS_STATUS + 16'(ch), status);
      fault_count[ch] = status[15:8];
    end
    for (int l = 0; l < LINKS; l++) register_read(REG_LINK_COUNT + 16'(l), link_count[l]);
    for (int l = 0; l < LINKS; l++) first_emb[l] = link_emb(l) + 1;
    note($sformatf("measuring over %0d extended multiblocks", WINDOW));
    for (int l = 0; l < LINKS; l++)
      while (link_emb(l) < first_emb[l] + WINDOW + 2) @(posedge jlink_clk[l]);
    for (int l = 0; l < LINKS; l++) begin
      register_read(REG_LINK_COUNT + 16'(l), status);
      if (status != link_count[l]) fail($sformatf("link %0d counts %08h, were %08h", l, status, link_count[l]));
    end
    for (int ch = 0; ch < CHANNELS; ch++) begin
      register_read(REG_RS_STATUS + 16'(ch), status);
      note($sformatf("resampler channel %0d fill %0d, %0d faults", ch, status[5:0], status[15:8]));
      if (status[5:0] < FILL_MIN || status[5:0] > FILL_MAX || status[15:8] != fault_count[ch])
        fail($sformatf("resampler channel %0d status %08h, fault count was %0d", ch, status, fault_count[ch]));
    end

    // Report the figures
    for (int l = 0; l < LINKS; l++) begin
      int frames = frames_complete(l, first_emb[l], WINDOW);
      real words = 1.5 * frames / (EMB_CYCLES * WINDOW);
      note($sformatf("link %0d: %0d of %0d frames complete at CPRI, %.4f words per link cycle", l, frames,
                     EMB_FRAMES * WINDOW, words));
      if (words < words_per_cycle) words_per_cycle = words;
    end
    /*verilator unroll_disable*/
    for (int slot = 0; slot < SLOTS; slot++)
      if (slot_armed[slot] && slot_failures[slot] == 0 &&
          stream_frames(slot_link[slot], slot_stream[slot], first_emb[slot_link[slot]], WINDOW) == EMB_FRAMES * WINDOW)
        carriers++;
    $display("FIGURE link_words_per_cycle %.4f", words_per_cycle);
    $display("FIGURE carriers_out %0d", carriers);
    if (carriers != SLOTS) fail($sformatf("%0d carriers of %0d complete", carriers, SLOTS));
    if (words_per_cycle < 1.0) fail($sformatf("%.4f words per link cycle", words_per_cycle));
  endtask

  function automatic int stream_frames(int link, int stream, longint first_emb, int embs);
    int count = 0;
    for (longint g = EMB_FRAMES * first_emb; g < EMB_FRAMES * (first_emb + embs); g++) begin
      int entry = int'(g % 4096);
      if (frame_tag[link][entry] == g && frame_streams[link][entry][stream]) count++;
    end
    return count;
  endfunction

  // Each reset alone in mid-traffic, with an access in the first cycle after it
  task automatic test_resets();
    start_design(ALL_LINKS);
    configure_workload(ALL_LINKS, 1'b1);
    start_checking(ALL_LINKS);
    reset_links(4'b0010);
    reset_core();
    reset_cpri();
    reset_cpri_shifted();
  endtask

  // Latency of the frame-index-0 sample across resets of every domain
  task automatic test_latency();
    real spread = 0.0;
    int worst = -1;
    start_design(ALL_LINKS);
    configure_workload(ALL_LINKS, 1'b1);
    start_checking(ALL_LINKS);
    clear_latency();
    wait_slots(EMB_FRAMES, RECOVERY_TIMEOUT_NS, "latency before the resets");
    for (int round = 0; round < 2; round++) begin
      reset_links(ALL_LINKS);
      reset_core();
      reset_cpri();
    end
    /*verilator unroll_disable*/
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_mode[slot] != SLOT_EXACT) continue;
      if (slot_latency_count[slot] < 7) begin
        fail($sformatf("port %0d carrier %0d has %0d latency samples", slot / CARRIERS, slot % CARRIERS,
                       slot_latency_count[slot]));
        continue;
      end
      note($sformatf("port %0d carrier %0d latency %.3f to %.3f ns over %0d samples", slot / CARRIERS,
                     slot % CARRIERS, slot_latency_min[slot], slot_latency_max[slot], slot_latency_count[slot]));
      if (slot_latency_max[slot] - slot_latency_min[slot] > spread || worst < 0) begin
        spread = slot_latency_max[slot] - slot_latency_min[slot];
        worst = slot;
      end
    end
    if (worst >= 0) note($sformatf("largest spread on port %0d carrier %0d", worst / CARRIERS, worst % CARRIERS));
    $display("FIGURE latency_spread_ps %0d", $rtoi(spread * 1000.0 + 0.5));
    if (spread * 1000.0 > 2712.0) fail($sformatf("latency spread %.3f ns", spread));
  endtask

  // One link 100 ppm off the grid with four trimmed carriers, beside an on-grid link
  task automatic test_offgrid();
    localparam int POLLS = 8;
    logic [31:0] status;
    int first_count [CHANNELS];
    int fill_low = 64;
    int fill_high = 0;

    for (int s = 0; s < 4; s++) stream_smooth[OFFGRID_LINK][s] = 1'b1;
    start_design(4'b0001 | (1 << OFFGRID_LINK));
    set_link(OFFGRID_LINK, RELEASE_OFFSET, 1'b1);
    for (int s = 0; s < STREAMS; s++) begin
      set_delay(0, s, delay_middle(s, 1'b0));
      set_route(0, s, direct_route(0, s));
    end
    set_route(OFFGRID_LINK, 4, direct_route(1, 4), STATUS_REFUSED);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      set_delay(1 + ch % 3, ch, delay_middle(ch, 1'b1));
      set_rs(ch, rs_channel(1 + ch % 3, ch, rs_delay, 0, 1'b1));
      set_route(OFFGRID_LINK, ch, resampled_route(ch));
    end
    start_checking(4'b0001 | (1 << OFFGRID_LINK));

    // Poll the fill of every channel
    for (int ch = 0; ch < CHANNELS; ch++) begin
      register_read(REG_RS_STATUS + 16'(ch), status);
      first_count[ch] = status[15:8];
    end
    for (int poll = 0; poll < POLLS; poll++) begin
      #(400.0);
      for (int ch = 0; ch < CHANNELS; ch++) begin
        register_read(REG_RS_STATUS + 16'(ch), status);
        if (status[5:0] < fill_low) fill_low = status[5:0];
        if (status[5:0] > fill_high) fill_high = status[5:0];
        if (status[5:0] < FILL_MIN || status[5:0] > FILL_MAX)
          fail($sformatf("channel %0d fill %0d", ch, status[5:0]));
        if (status[15:8] != first_count[ch])
          fail($sformatf("channel %0d underrun or overrun count %0d, was %0d", ch, status[15:8], first_count[ch]));
      end
    end
    note($sformatf("fill stayed within %0d to %0d", fill_low, fill_high));
    wait_slots(EMB_FRAMES, RECOVERY_TIMEOUT_NS, "off-grid carriers");
  endtask

  // Lane skew of EB_DEPTH link cycles and of one more
  // With the late lane's block 0 arriving in the release cycle, the early lane's buffer is full. Links 0 and 1
  // release there, one with each lane late, and must deliver correct data. Links 2 and 3 try one offset
  // earlier and one later, and must not release. One cycle more skew releases at no offset.
  task automatic test_skew();
    logic [4:0] status;
    int late [LINKS];
    int offset [LINKS];
    bit expected [LINKS];

    late = '{1, 0, 1, 1};
    offset[0] = BLOCK0_ARRIVAL + EB_DEPTH;
    offset[1] = BLOCK0_ARRIVAL + EB_DEPTH;
    offset[2] = BLOCK0_ARRIVAL + EB_DEPTH - 1;
    offset[3] = BLOCK0_ARRIVAL + EB_DEPTH + 1;
    expected = '{1'b1, 1'b1, 1'b0, 1'b0};
    for (int l = 0; l < LINKS; l++) lane_delay[2 * l + late[l]] = EB_DEPTH;
    start_design(4'b0000);
    active_links = ALL_LINKS;
    for (int l = 0; l < LINKS; l++) set_link(l, offset[l], 1'b0);
    configure_workload(ALL_LINKS, 1'b0);
    for (int l = 0; l < LINKS; l++) jlink_rst_n[l] = 1'b1;
    note($sformatf("one lane of every link is %0d cycles late", EB_DEPTH));
    wait_cpri_cycle(HFP_SECOND_CYCLE + 2 * EMB_CYCLES);
    allow_cpri_disturbance(1'b0);
    #(SKEW_WAIT_NS);

    for (int l = 0; l < LINKS; l++) begin
      read_link_status(l, status);
      note($sformatf("link %0d, lane %0d late, offset %0d: status %05b", l, late[l], offset[l], status));
      if (status != {expected[l], 4'b1111})
        fail($sformatf("link %0d status %05b, expected %05b", l, status, {expected[l], 4'b1111}));
    end
    #(SETTLE_NS);
    map_slots();
    arm_link(0);
    arm_link(1);
    wait_slots(2 * EMB_FRAMES, RECOVERY_TIMEOUT_NS, $sformatf("links 0 and 1 with a skew of %0d", EB_DEPTH));
    disarm_all();

    // Add one cycle of skew
    final_status = '{default: 5'b01111};
    for (int l = 0; l < LINKS; l++) jlink_rst_n[l] = 1'b0;
    #(RESET_HOLD_NS);
    for (int l = 0; l < LINKS; l++) begin
      offset[l] = BLOCK0_ARRIVAL + EB_DEPTH + l / 2;
      lane_delay[2 * l + late[l]] = 0;
      late[l] = l % 2;
      lane_delay[2 * l + late[l]] = EB_DEPTH + 1;
      set_link(l, offset[l], 1'b0);
    end
    for (int l = 0; l < LINKS; l++) jlink_rst_n[l] = 1'b1;
    note($sformatf("one lane of every link is %0d cycles late", EB_DEPTH + 1));
    #(SKEW_WAIT_NS);
    for (int l = 0; l < LINKS; l++) begin
      read_link_status(l, status);
      note($sformatf("link %0d, lane %0d late, offset %0d: status %05b", l, late[l], offset[l], status));
      if (status != 5'b01111) fail($sformatf("link %0d status %05b with a skew of %0d", l, status, EB_DEPTH + 1));
    end
  endtask

  // Lane faults, CRC errors and SYSREF phase errors, each followed by recovery
  task automatic test_lanes();
    logic [31:0] count;
    logic [4:0] status;
    longint first;
    longint window;

    start_design(ALL_LINKS);
    configure_workload(ALL_LINKS, 1'b0);
    start_checking(ALL_LINKS);

    // Reset link 3 with SYSREF off
    // Its lanes align, but without a SYSREF rise the LEMC is not valid and the link must not release. The reset
    // ends an odd number of link cycles after that of link 0, so that the CRC checks of link 3, which fall on the
    // same multiblock position of every link, come on the other parity of the cycles counted from its reset.
    disarm_link(3);
    sysref_enable[3] = 1'b0;
    jlink_rst_n[3] = 1'b0;
    #(RESET_HOLD_NS);
    do begin
      @(posedge jlink_clk[3]);
      #(0.5);
    end while ((link_cycle[3] - reset_release_cycle[0]) % 2 == 0);
    jlink_rst_n[3] = 1'b1;
    note($sformatf("link 3 reset with its SYSREF off, %0d link cycles after the reset of link 0 ended",
                   link_cycle[3] - reset_release_cycle[0]));
    wait_link_cycles(3, NO_SYSREF_CYCLES);
    read_link_status(3, status);
    if (status != 5'b01111) fail($sformatf("link 3 status %05b without SYSREF, expected 01111", status));
    sysref_enable[3] = 1'b1;
    wait_released(4'b1000, RELEASE_TIMEOUT_NS);
    #(SETTLE_NS);
    arm_link(3);
    wait_slots(EMB_FRAMES, RECOVERY_TIMEOUT_NS, "after SYSREF returned on link 3");

    // Check the CRC counts with no fault sent
    for (int l = 0; l < LINKS; l++) begin
      register_read(REG_LINK_COUNT + 16'(l), count);
      if (count[15:0] != 16'h0 || count != 32'(expected_count[l]))
        fail($sformatf("link %0d counts %06h with no fault sent, expected %06h", l, count, expected_count[l]));
    end
    note("no CRC error counted without a fault");

    // Send CRC faults on every lane, a different number on each
    // Links 0 to 2 see them on one parity of the link cycles since their reset and link 3 on the other.
    for (int lane = 0; lane < LANES; lane++) begin
      tx_crc_faults[lane] = CRC_FAULTS + lane;
      count_crc_errors(lane / 2, lane % 2, CRC_FAULTS + lane);
    end
    note($sformatf("sending %0d to %0d CRC faults on the lanes", CRC_FAULTS, CRC_FAULTS + LANES - 1));
    wait_link_cycles(0, 32 * (CRC_FAULTS + LANES + 1));
    for (int l = 0; l < LINKS; l++) begin
      register_read(REG_LINK_COUNT + 16'(l), count);
      if (count != 32'(expected_count[l]))
        fail($sformatf("link %0d counts %06h after CRC faults, expected %06h", l, count, expected_count[l]));
    end
    wait_slots(EMB_FRAMES, RECOVERY_TIMEOUT_NS, "after CRC faults");

    // Send 15 bad headers in a row on lane 0 of link 1
    // No window of 64 blocks can hold 16 of them, so the lane keeps lock and its data.
    tx_fault_cycle[2] = link_cycle[1] + 4;
    tx_bad_headers[2] = BAD_HEADERS_KEPT;
    note($sformatf("link 1 lane 0 sends %0d bad headers", BAD_HEADERS_KEPT));
    wait_link_cycle(1, tx_fault_cycle[2] + BAD_HEADERS_KEPT + 8);
    read_link_status(1, status);
    if (status != 5'b11111) fail($sformatf("link 1 status %05b after %0d bad headers", status, BAD_HEADERS_KEPT));
    wait_slots(EMB_FRAMES, RECOVERY_TIMEOUT_NS, "after bad headers");

    // Drop one pilot on lane 1 of link 0
    // The lane loses alignment but keeps lock, the link restarts, and the slip counts as an overflow. The next
    // two pilots and an EoEMB align the lane again within five multiblocks, and the link releases at the
    // release point that follows.
    disarm_link(0);
    tx_pilot_drops[1] = 1;
    count_overflows(0, 1);
    note("link 0 lane 1 drops a pilot");
    while (tx_pilot_drops[1] > 0) @(posedge jlink_clk[0]);
    wait_link_cycles(0, 16);
    read_link_status(0, status);
    if (status != 5'b00111) fail($sformatf("link 0 status %05b after a missing pilot, expected 00111", status));
    wait_released(4'b0001, (5 * 32 + EMB_CYCLES + 16) * LINK_PERIOD);
    #(SETTLE_NS);
    arm_link(0);
    wait_slots(EMB_FRAMES, RECOVERY_TIMEOUT_NS, "after a missing pilot");

    // Lose lane 1 of link 0
    // The loss starts after the CRC field of a multiblock, so alignment drops before any CRC check sees it.
    disarm_link(0);
    first = next_position(0, 16, 8);
    tx_fault_cycle[1] = first;
    tx_lost_blocks[1] = LOST_BLOCKS;
    count_overflows(0, 1);
    note($sformatf("link 0 lane 1 lost for %0d blocks", LOST_BLOCKS));
    wait_link_cycle(0, first + 40);
    read_link_status(0, status);
    note($sformatf("link 0 status %05b with lane 1 lost", status));
    if (status[1] || status[3] || status[4]) fail("link 0 still locked, aligned or released with lane 1 lost");

    // Send bad headers in the windows after relock
    // The lane locks on the 64th valid header after the loss, and its first window starts with the next block.
    // 15 bad headers in that window keep lock, and 16 in the next lose it before the lane can align.
    wait_link_cycle(0, first + LOST_BLOCKS);
    window = first + LOST_BLOCKS + 64;
    tx_fault_cycle[1] = window;
    tx_bad_headers[1] = BAD_HEADERS_KEPT;
    wait_link_cycle(0, window + BAD_HEADERS_KEPT + 8);
    read_link_status(0, status);
    note($sformatf("link 0 status %05b after %0d bad headers in one window", status, BAD_HEADERS_KEPT));
    if (!status[1]) fail($sformatf("link 0 lane 1 not locked after %0d bad headers in one window", BAD_HEADERS_KEPT));
    tx_fault_cycle[1] = window + 64;
    tx_bad_headers[1] = BAD_HEADERS_LOST;
    wait_link_cycle(0, window + 64 + BAD_HEADERS_LOST + 8);
    read_link_status(0, status);
    note($sformatf("link 0 status %05b after %0d bad headers in one window", status, BAD_HEADERS_LOST));
    if (status[1]) fail($sformatf("link 0 lane 1 still locked after %0d bad headers in one window", BAD_HEADERS_LOST));
    wait_released(4'b0001, RELEASE_TIMEOUT_NS);
    #(SETTLE_NS);
    arm_link(0);
    wait_slots(EMB_FRAMES, RECOVERY_TIMEOUT_NS, "after lane loss");

    // Move the SYSREF of link 2 back and forth
    // Each move comes early in an extended multiblock, before the pulse, so every pulse is a phase error.
    disarm_link(2);
    for (int move = 0; move < SYSREF_MOVES; move++) begin
      do @(posedge jlink_clk[2]); while (link_cycle[2] % EMB_CYCLES != SYSREF_MOVE_CYCLE);
      sysref_phase[2] = move % 2 == 0 ? SYSREF_PHASE + SYSREF_STEP : SYSREF_PHASE;
    end
    count_sysref_errors(2, SYSREF_MOVES);
    note($sformatf("link 2 SYSREF moved %0d times by %0d cycles", SYSREF_MOVES, SYSREF_STEP));
    wait_link_cycles(2, EMB_CYCLES);
    register_read(REG_LINK_COUNT + 16'd2, count);
    if (count != 32'(expected_count[2]))
      fail($sformatf("link 2 counts %06h after SYSREF moves, expected %06h", count, expected_count[2]));
    wait_released(4'b0100, RELEASE_TIMEOUT_NS);
    #(SETTLE_NS);
    arm_link(2);
    wait_slots(EMB_FRAMES, RECOVERY_TIMEOUT_NS, "after SYSREF phase changes");
  endtask

  // Send raw words and expect one error response
  task automatic send_malformed(logic [32:0] words [$], logic [7:0] tag, logic [3:0] status, logic [15:0] address);
    int number;
    send_request(words, expect_response(tag, RESPONSE_ERROR, status, address), number);
    wait_response(number);
  endtask

  // Configuration packets: errors, route rules, back-pressure and shadows after one-sided resets
  task automatic test_packets();
    logic [32:0] words [$];
    logic [7:0] tag;
    logic [31:0] value;
    int number;
    int first;
    longint accepted;

    // Hold pkt_out_ready low in the cycle of the first response word after reset
    pkt_out_wait_first = 1'b1;
    start_design(4'b0001);
    if (pkt_out_wait_first) fail("no response word offered after reset");
    else note("first response after reset taken one cycle after its offer");

    // Read and write plain registers
    note("register access");
    register_check(REG_SCRATCH, 32'h0);
    register_write(REG_SCRATCH, 32'hA5C3_0F96);
    register_check(REG_SCRATCH, 32'hA5C3_0F96);
    register_check(REG_RS_STEP + 16'd2, STEP_ONE);
    register_check(REG_LINK_CFG, 32'(RELEASE_OFFSET));

    // Answer every response word one cycle after its valid
    note("pkt_out_ready following pkt_out_valid");
    pkt_out_follow_valid = 1'b1;
    first = requests_sent;
    for (int i = 0; i < PACKETS_FOLLOWING / 2; i++) begin
      response_t expected;
      logic [31:0] data = 32'h5A00_0000 + 32'(i);
      tag = next_tag++;
      words = '{{1'b0, packet_header(OPCODE_WRITE, tag, REG_SCRATCH)}, {1'b1, data}};
      send_request(words, expect_response(tag, RESPONSE_WRITE, 4'd0, REG_SCRATCH), number);
      tag = next_tag++;
      words = '{{1'b1, packet_header(OPCODE_READ, tag, REG_SCRATCH)}};
      expected = expect_response(tag, RESPONSE_READ, 4'd0, REG_SCRATCH);
      expected.data_known = 1'b1;
      expected.data = data;
      send_request(words, expected, number);
    end
    wait_responses_until(number, RESPONSE_TIMEOUT_NS);
    if (responses_seen != requests_sent)
      fail($sformatf("%0d of %0d packets answered with pkt_out_ready following pkt_out_valid, %0d words unsent",
                     responses_seen - first, requests_sent - first, pkt_queue.size()));
    else
      note($sformatf("%0d packets answered with pkt_out_ready following pkt_out_valid", requests_sent - first));
    pkt_out_follow_valid = 1'b0;

    // Take read responses with pkt_out_ready held high
    // Both words of each response must move in consecutive cycles.
    @(posedge core_clk);
    pkt_out_burst_check = 1'b1;
    pkt_out_burst_words = 0;
    for (int i = 0; i < PACKETS_FOLLOWING / 2; i++) begin
      response_t expected;
      tag = next_tag++;
      words = '{{1'b1, packet_header(OPCODE_READ, tag, REG_SCRATCH)}};
      expected = expect_response(tag, RESPONSE_READ, 4'd0, REG_SCRATCH);
      expected.data_known = 1'b1;
      expected.data = 32'h5A00_0000 + 32'(PACKETS_FOLLOWING / 2 - 1);
      send_request(words, expected, number);
    end
    wait_response(number);
    pkt_out_burst_check = 1'b0;
    if (pkt_out_burst_words != PACKETS_FOLLOWING / 2)
      fail($sformatf("%0d read data words seen with pkt_out_ready high, expected %0d", pkt_out_burst_words,
                     PACKETS_FOLLOWING / 2));
    else
      note($sformatf("%0d read responses left in consecutive cycles", pkt_out_burst_words));
    register_write(REG_SCRATCH, 32'hA5C3_0F96);

    // Send malformed packets
    note("malformed packets");
    tag = next_tag++;
    words = '{{1'b0, {4'h3, tag, 4'h0, REG_SCRATCH}}, {1'b1, 32'h1111_1111}};
    send_malformed(words, tag, STATUS_FORMAT, REG_SCRATCH);
    tag = next_tag++;
    words = '{{1'b1, {4'h0, tag, 4'h0, REG_SCRATCH}}};
    send_malformed(words, tag, STATUS_FORMAT, REG_SCRATCH);
    tag = next_tag++;
    words = '{{1'b0, {OPCODE_WRITE, tag, 4'h5, REG_SCRATCH}}, {1'b1, 32'h2222_2222}};
    send_malformed(words, tag, STATUS_FORMAT, REG_SCRATCH);
    tag = next_tag++;
    words = '{{1'b1, packet_header(OPCODE_WRITE, tag, REG_SCRATCH)}};
    send_malformed(words, tag, STATUS_LENGTH, REG_SCRATCH);
    tag = next_tag++;
    words = '{{1'b0, packet_header(OPCODE_WRITE, tag, REG_SCRATCH)}, {1'b0, 32'h3333_3333}, {1'b1, 32'h4444_4444}};
    send_malformed(words, tag, STATUS_LENGTH, REG_SCRATCH);
    tag = next_tag++;
    words = '{{1'b0, packet_header(OPCODE_READ, tag, REG_SCRATCH)}, {1'b1, 32'h5555_5555}};
    send_malformed(words, tag, STATUS_LENGTH, REG_SCRATCH);
    register_write(16'h0FF, 32'h6666_6666, STATUS_ADDRESS);
    register_write(REG_ID, 32'h7777_7777, STATUS_ADDRESS);
    register_write(REG_LINK_STATUS, 32'h1, STATUS_ADDRESS);
    register_write(REG_LINK_COUNT + 16'd3, 32'h1, STATUS_ADDRESS);
    register_write(REG_RS_STATUS + 16'd1, 32'h1, STATUS_ADDRESS);
    register_write(REG_CPRI_STATUS, 32'h1, STATUS_ADDRESS);
    tag = next_tag++;
    words = '{{1'b1, packet_header(OPCODE_READ, tag, 16'h7FFF)}};
    send_malformed(words, tag, STATUS_ADDRESS, 16'h7FFF);
    register_check(REG_SCRATCH, 32'hA5C3_0F96);
    register_check(REG_ID, ID_VALUE);

    // Carry link 0 stream 0 on port 0 carrier 0 through the route rules
    // Their last write sets RS_CTRL of a channel to 0, which names this slot, and must leave its samples alone.
    set_delay(0, 0, delay_middle(0, 1'b0));
    wait_delays_loaded();
    set_route(0, 0, direct_route(0, 0));
    start_checking(4'b0001);

    // Break each route rule
    note("route rules");
    set_link(1, 96, 1'b0, STATUS_REFUSED);
    set_link(1, 127, 1'b0, STATUS_REFUSED);
    register_check(REG_LINK_CFG + 16'd1, 32'h0);
    set_route(1, 0, direct_route(2, 0));
    set_route(2, 0, direct_route(2, 0), STATUS_REFUSED);
    register_check(REG_ROUTE + 16'(STREAMS * 2), 32'h0);
    set_rs(0, rs_channel(2, 0, rs_delay, 0, 1'b0), STATUS_REFUSED);
    register_check(REG_RS_CTRL, 32'h0);
    set_delay(2, 1, delay_middle(1, 1'b1));
    wait_delays_loaded();
    set_rs(1, rs_channel(2, 1, rs_delay, 0, 1'b0));
    set_route(2, 1, direct_route(2, 1), STATUS_REFUSED);
    set_route(2, 2, resampled_route(1));
    set_route(2, 3, resampled_route(1), STATUS_REFUSED);
    register_check(REG_ROUTE + 16'(STREAMS * 2 + 3), 32'h0);
    set_link(1, 0, 1'b1, STATUS_REFUSED);
    register_check(REG_LINK_CFG + 16'd1, 32'h0);
    set_rs(2, rs_channel(2, 1, rs_delay, 0, 1'b0), STATUS_REFUSED);
    set_rs(2, rs_channel(2, 6, rs_delay, 0, 1'b0), STATUS_REFUSED);
    set_route(1, 1, direct_route(2, 7), STATUS_REFUSED);
    register_check(REG_RS_CTRL + 16'd2, 32'h0);
    register_check(REG_ROUTE + 16'(STREAMS + 1), 32'h0);
    set_link(3, 0, 1'b1);
    set_route(3, 0, direct_route(3, 0), STATUS_REFUSED);
    set_route(3, 0, resampled_route(0));
    set_route(2, 2, '0);
    set_route(3, 1, resampled_route(1));
    set_route(3, 2, resampled_route(1), STATUS_REFUSED);
    register_check(REG_ROUTE + 16'(STREAMS * 3 + 2), 32'h0);
    for (int l = 1; l < LINKS; l++) begin
      for (int s = 0; s < STREAMS; s++)
        if (cfg_route[l][s] != '0) set_route(l, s, '0);
      set_link(l, 0, 1'b0);
    end
    set_rs(1, '0);
    wait_slots(EMB_FRAMES, RECOVERY_TIMEOUT_NS, "port 0 carrier 0 after RS_CTRL = 0");

    // Hold back responses
    note("back-pressure on pkt_out");
    pkt_out_backpressure = 1'b1;
    for (int i = 0; i < 24; i++) begin
      register_write(REG_SCRATCH, 32'(i * 32'h0101_0101));
      register_check(REG_SCRATCH, 32'(i * 32'h0101_0101));
    end
    pkt_out_hold = 1'b1;
    first = requests_sent;
    for (int i = 0; i < 32; i++) begin
      response_t expected;
      tag = next_tag++;
      words = '{{1'b1, packet_header(OPCODE_READ, tag, REG_ID)}};
      expected = expect_response(tag, RESPONSE_READ, 4'd0, REG_ID);
      expected.data_known = 1'b1;
      expected.data = ID_VALUE;
      send_request(words, expected, number);
    end
    repeat (300) @(posedge core_clk);
    accepted = pkt_words_accepted;
    repeat (50) @(posedge core_clk);
    if (pkt_words_accepted != accepted || pkt_queue.size() == 0)
      fail("pkt_in still accepts packets while pkt_out is held");
    else
      note($sformatf("pkt_in stalled with %0d reads waiting", pkt_queue.size() + pkt_in_valid));
    if (responses_seen != first) fail("responses sent while pkt_out_ready is low");
    pkt_out_hold = 1'b0;
    wait_all_responses();
    pkt_out_backpressure = 1'b0;
    note("all held reads answered in order");

    // Reset each side of a shadow alone
    note("shadows after one-sided resets");
    for (int s = 0; s < STREAMS; s++) set_delay(0, s, delay_middle(s, 1'b0));
    wait_delays_loaded();
    for (int s = 0; s < STREAMS; s++) set_route(0, s, direct_route(0, s));
    start_checking(4'b0001);

    // Write two release offsets back to back
    // Both packets are queued at once, so the second header waits on pkt_in and goes in at the first cycle that
    // pkt_in_ready allows. The link starts outside its release window and can release only with the second value.
    disarm_all();
    set_link(0, SHADOW_OFFSET_WRONG, 1'b0);
    #(2 * EMB_CYCLES * LINK_PERIOD);
    read_link_status(0, value[4:0]);
    if (value[4]) fail($sformatf("link 0 still released at release offset %0d", SHADOW_OFFSET_WRONG));
    for (int i = 0; i < 2; i++) begin
      int offset = i == 0 ? SHADOW_OFFSET_FIRST : RELEASE_OFFSET;
      tag = next_tag++;
      words = '{{1'b0, packet_header(OPCODE_WRITE, tag, REG_LINK_CFG)}, {1'b1, 32'(offset)}};
      send_request(words, expect_response(tag, RESPONSE_WRITE, 4'd0, REG_LINK_CFG), number);
    end
    wait_response(number);
    cfg_release_offset[0] = RELEASE_OFFSET;
    note($sformatf("release offsets %0d and %0d written back to back", SHADOW_OFFSET_FIRST, RELEASE_OFFSET));
    register_check(REG_LINK_CFG, 32'(RELEASE_OFFSET));
    wait_released(4'b0001, RELEASE_TIMEOUT_NS);
    #(SETTLE_NS);
    arm_all();
    wait_slots(EMB_FRAMES, RECOVERY_TIMEOUT_NS, "after two release offsets back to back");

    // Write two release offsets, then reset the link
    disarm_all();
    set_link(0, SHADOW_OFFSET_WRONG, 1'b0);
    set_link(0, RELEASE_OFFSET, 1'b0);
    reset_links(4'b0001);

    // Write two delays, then reset the CPRI side
    disarm_all();
    register_write(REG_DELAY, 32'(delay_min(0, 1'b0)));
    set_delay(0, 0, delay_max(0));
    reset_cpri();

    // Reset the core alone
    wait_all_responses();
    disarm_all();
    #(0.37);
    core_rst_n = 1'b0;
    clear_register_model();
    #(RESET_HOLD_NS);
    core_rst_n = 1'b1;
    note("core reset alone");
    register_check(REG_DELAY, 32'h0);
    register_check(REG_LINK_CFG, 32'h0);
    register_check(REG_ROUTE, 32'h0);
    #(3 * EMB_CYCLES * LINK_PERIOD);
    read_link_status(0, value[4:0]);
    if (value[4]) fail("link 0 still released with the release offset shadow at its reset value");
    // Carrier 0 reads every slot at least 12 CPRI cycles before it is written, even with a delay of 0, so only
    // that carrier is routed while the delays stand at their reset value.
    set_link(0, RELEASE_OFFSET, 1'b0);
    set_route(0, 0, direct_route(0, 0));
    wait_released(4'b0001, RELEASE_TIMEOUT_NS);
    #(SETTLE_NS);
    slot_index_only[0] = 1'b1;
    arm_all();
    wait_slots(EMB_FRAMES, RECOVERY_TIMEOUT_NS, "delay shadow of carrier 0 at zero after core reset");

    // Give carrier 0 of every port its longest delay
    // Streams 1 to 3 go to carrier 0 of ports 1 to 3, so that the delay shadow of every framer is seen.
    disarm_all();
    for (int p = 0; p < PORTS; p++) set_delay(p, 0, delay_max(0));
    wait_delays_loaded();
    for (int p = 1; p < PORTS; p++) set_route(0, p, direct_route(p, 0));
    #(SETTLE_NS);
    arm_all();
    wait_slots(EMB_FRAMES, RECOVERY_TIMEOUT_NS, "carrier 0 of every port at its longest delay");

    // Reset the core for less than a link cycle
    // The pulse falls between two rising edges of cpri_clk and of every link clock, so those domains can see it
    // only through the stretched internal reset.
    wait_all_responses();
    disarm_all();
    @(posedge jlink_clk[0]);
    #(0.5);
    core_rst_n = 1'b0;
    clear_register_model();
    #(SHORT_RESET_NS);
    core_rst_n = 1'b1;
    note($sformatf("core reset for %.1f ns", SHORT_RESET_NS));
    for (int p = 0; p < PORTS; p++) register_check(REG_DELAY + 16'(CARRIERS * p), 32'h0);
    register_check(REG_LINK_CFG, 32'h0);
    register_check(REG_ROUTE, 32'h0);
    #(3 * EMB_CYCLES * LINK_PERIOD);
    read_link_status(0, value[4:0]);
    if (value[4]) fail("link 0 still released after a short core reset");

    // Check the delay shadows at zero
    set_link(0, RELEASE_OFFSET, 1'b0);
    for (int p = 0; p < PORTS; p++) set_route(0, p, direct_route(p, 0));
    wait_released(4'b0001, RELEASE_TIMEOUT_NS);
    #(SETTLE_NS);
    for (int p = 0; p < PORTS; p++) slot_index_only[CARRIERS * p] = 1'b1;
    arm_all();
    wait_slots(EMB_FRAMES, RECOVERY_TIMEOUT_NS, "delay shadows of carrier 0 at zero after a short core reset");
  endtask

  // CPRI count reload by reset and by an off-position pulse, and an on-position pulse that changes nothing
  // The on-position pulse comes one hyperframe (66.7 us) after the reload, so links 1 to 3 stay in reset with
  // their clocks stopped to keep the run short.
  task automatic test_hyperframe();
    logic [31:0] previous;
    logic [31:0] current;
    longint pulse;
    int reloads;
    int losses;

    for (int l = 1; l < LINKS; l++) link_clock_on[l] = 1'b0;
    start_design(4'b0001);
    for (int s = 0; s < STREAMS; s++) begin
      if (s == 5) begin
        set_delay(0, s, delay_middle(s, 1'b1));
        set_rs(0, rs_channel(0, s, rs_delay, rs_fraction, 1'b0));
        set_route(0, s, resampled_route(0));
      end else begin
        set_delay(0, s, delay_middle(s, 1'b0));
        set_route(0, s, direct_route(0, s));
      end
    end
    start_checking(4'b0001);

    // Reload the count by a reset
    register_read(REG_CPRI_STATUS, previous);
    note($sformatf("CPRI status %03h at the start", previous[8:0]));
    reset_cpri(1'b0);
    wait_cpri_cycle(cpri_cycle + 40);
    if (rx_starts[0] < 2) fail("no hyperframe start after the CPRI reset");
    // A reset may leave the epoch bit at its old value, as it does here after the start's two pulses, and only the
    // realign count is checked.
    register_read(REG_CPRI_STATUS, current);
    if (current[7:0] != 8'h0) fail($sformatf("realign count %0d after the CPRI reset", current[7:0]));

    // Reload it by an off-position pulse
    previous = current;
    reloads = rx_reloads[0];
    pulse = next_reference_cycle(cpri_cycle + 64);
    schedule_hfp(pulse);
    note("off-position hyperframe pulse on a reference position");
    wait_cpri_cycle(pulse + EMB_CYCLES);
    schedule_hfp(pulse + 2 * EMB_CYCLES);
    if (rx_reloads[0] != reloads + 1) fail("the off-position pulse did not reload the counters");
    register_read(REG_CPRI_STATUS, current);
    if (current[8] == previous[8]) fail("epoch did not change on the off-position pulse");
    if (current[7:0] != 8'(previous[7:0] + 1))
      fail($sformatf("realign count %0d after the off-position pulse, was %0d", current[7:0], previous[7:0]));

    // Send an agreeing pulse one ring later, which reloads the count at its own phase
    wait_cpri_cycle(pulse + 4 * EMB_CYCLES);
    previous = current;
    register_read(REG_CPRI_STATUS, current);
    if (rx_reloads[0] != reloads + 2) fail("the agreeing pulse did not reload the counters");
    if (current[8] == previous[8] || current[7:0] != 8'(previous[7:0] + 1))
      fail($sformatf("CPRI status %03h after the agreeing pulse, was %03h", current[8:0], previous[8:0]));
    reloads = rx_reloads[0];
    pulse += 2 * EMB_CYCLES;
    allow_cpri_disturbance(1'b0);
    arm_all();
    wait_slots(EMB_FRAMES, RECOVERY_TIMEOUT_NS, "after the off-position pulse");

    // Send a pulse on position
    // Meanwhile both lanes send a CRC fault in most multiblocks, and the counts are read as they climb through
    // their range. A count lags the faults sent by less than one multiblock.
    note("waiting one hyperframe for an on-position pulse, with CRC faults");
    previous = current;
    losses = rx_losses[0];
    schedule_hfp(pulse + HYPERFRAME_CYCLES);
    for (int lane = 0; lane < 2; lane++) begin
      tx_crc_faults[lane] = LONG_CRC_FAULTS[lane];
      count_crc_errors(0, lane, LONG_CRC_FAULTS[lane]);
    end
    while (cpri_cycle < pulse + HYPERFRAME_CYCLES + 2 * EMB_CYCLES) begin
      int sent_before [2];
      #(CRC_POLL_NS);
      for (int lane = 0; lane < 2; lane++) sent_before[lane] = LONG_CRC_FAULTS[lane] - tx_crc_faults[lane];
      register_read(REG_LINK_COUNT, current);
      for (int lane = 0; lane < 2; lane++) begin
        int sent = LONG_CRC_FAULTS[lane] - tx_crc_faults[lane];
        int behind = 8'(sent - current[8 * lane +: 8]);
        if (behind > sent - sent_before[lane] + 1)
          fail($sformatf("link 0 lane %0d CRC count %0d with %0d faults sent", lane, current[8 * lane +: 8], sent));
      end
    end
    if (rx_reloads[0] != reloads || rx_losses[0] != losses) fail("the on-position pulse moved the counters");
    register_read(REG_CPRI_STATUS, current);
    if (current[8:0] != previous[8:0])
      fail($sformatf("CPRI status %03h after the on-position pulse, was %03h", current[8:0], previous[8:0]));
    wait_slots(EMB_FRAMES, RECOVERY_TIMEOUT_NS, "after the on-position pulse");
  endtask

  // Start block s of a carrier's reads in the basic frame, from the delays in the register model
  // Memory A starts at block -1 and B at 44, and each container before it takes 16 reads, or 17 for an odd delay.
  function automatic int read_start(int port, int carrier);
    int start = carrier < 3 ? -1 : 44;
    for (int c = carrier - carrier % 3; c < carrier; c++) start += 16 + cfg_delay[port][c] % 2;
    return start;
  endfunction

  // Ends of the delay range, moved outward by +delay_outside=N samples for a run that must fail
  int delay_outside = 0;

  initial void'($value$plusargs("delay_outside=%d", delay_outside));

  function automatic int end_min(int carrier, bit resampled, int link = 0);
    return (resampled ? delay_min(carrier, 1'b1) : direct_min(carrier, link)) - delay_outside;
  endfunction

  function automatic int end_max(int carrier, bit resampled, int link = 0);
    int delay = (resampled ? delay_max(carrier, 1'b1) : direct_max(carrier, link)) + delay_outside;
    return delay > 63 ? 63 : delay;
  endfunction

  // Give a carrier a delay at one end of its range, at the worst start of its reads
  // The carriers read before it in its memory, which no stream feeds here, get even delays beside a minimum and
  // odd ones beside a maximum, so that its reads start earliest or latest.
  task automatic set_end_delay(int port, int carrier, int delay, bit at_max);
    for (int c = carrier - carrier % 3; c < carrier; c++) begin
      int middle = delay_middle(c, 1'b0);
      set_delay(port, c, middle - middle % 2 + int'(at_max));
    end
    set_delay(port, carrier, delay);
  endtask

  // Print the delay and read start of each directly routed carrier of test=delays
  function automatic void note_direct_delays(int direct_port [CARRIERS]);
    for (int c = 0; c < CARRIERS; c++)
      note($sformatf("port %0d carrier %0d delay %0d, s = %0d", direct_port[c], c, cfg_delay[direct_port[c]][c],
                     read_start(direct_port[c], c)));
  endfunction

  // Route map at the stall allowance, port and carrier of stream s of link l at 6l + s, -1 for none
  localparam int ALLOWANCE_PORT [LINKS * STREAMS] = '{-1, 2, 1, 3, 0, -1,  3, 1, 3, -1, 2, 1,
                                                      2, 3, 3, 1, 1, 2,   -1, 2, -1, -1, 1, 0};
  localparam int ALLOWANCE_CARRIER [LINKS * STREAMS] = '{-1, 0, 3, 0, 0, -1,  1, 0, 3, -1, 2, 4,
                                                         3, 4, 5, 5, 1, 1,   -1, 4, -1, -1, 2, 3};

  // Delays at both ends of each carrier's range, changed in traffic
  // Stream c of link 0 feeds carrier c of port 0, except streams 4 and 5, which feed carrier 4 of port 1 and
  // carrier 5 of port 2. Every end is taken at the worst start s of its carrier's reads, which the parities of the
  // delays before it in its memory set. Memory A of port 0 holds streams 0 to 2, so at their low ends carrier 2's
  // write waits for two others and carrier 1's for one. It goes from (even, low, low) to (low, high, high) and then
  // (high, high, high), where carriers 1 and 2 must pass carrier 0's shadow load undisturbed. Carriers 3 to 5 sit
  // alone in their memories, and the carriers before them, which carry no stream, take the parities that
  // set_end_delay gives. Streams 0 to 3 then pass the resampler, whose channels take the rows of rs_port and
  // rs_carrier in two rounds: rows 0 to 3 on channels 0 to 3, then rows 4 and 5 on channels 2 and 3. Carriers 4
  // and 5 stay direct and must pass the shadow loads of the resampled rows before them. Carriers 1 and 4, whose
  // resampled low ends are the tightest, go to channel 3, the last output of a count, and carrier 3, whose
  // resampled high end is the tightest, to channel 0, the first.
  task automatic test_delays();
    int direct_port [CARRIERS] = '{0, 0, 0, 0, 1, 2};
    int rs_port [6] = '{1, 1, 3, 2, 3, 2};
    int rs_carrier [6] = '{3, 0, 2, 1, 5, 4};
    int rs_row_channel [6] = '{0, 1, 2, 3, 2, 3};
    bit rs_first_max [6] = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
    if (delay_outside != 0) note($sformatf("ends moved %0d samples outside the range", delay_outside));
    start_design(4'b0001);

    // Write the first ends, then route the streams there
    set_delay(0, 0, delay_middle(0, 1'b0) / 2 * 2);
    set_delay(0, 1, end_min(1, 1'b0));
    set_delay(0, 2, end_min(2, 1'b0));
    set_end_delay(0, 3, end_max(3, 1'b0), 1'b1);
    set_end_delay(1, 4, end_min(4, 1'b0), 1'b0);
    set_end_delay(2, 5, end_max(5, 1'b0), 1'b1);
    note_direct_delays(direct_port);
    wait_delays_loaded();
    for (int c = 0; c < CARRIERS; c++) set_route(0, c, direct_route(direct_port[c], c));
    start_checking(4'b0001);
    wait_slots(EMB_FRAMES, RECOVERY_TIMEOUT_NS, "first direct ends");

    // Change every carrier to its other end in traffic
    for (int c = 0; c < CARRIERS; c++) slot_armed[CARRIERS * direct_port[c] + c] = 1'b0;
    set_delay(0, 0, end_min(0, 1'b0));
    set_delay(0, 1, end_max(1, 1'b0));
    set_delay(0, 2, end_max(2, 1'b0));
    set_end_delay(0, 3, end_min(3, 1'b0), 1'b0);
    set_end_delay(1, 4, end_max(4, 1'b0), 1'b1);
    set_end_delay(2, 5, end_min(5, 1'b0), 1'b0);
    note_direct_delays(direct_port);
    map_slots();
    #(SETTLE_NS);
    for (int c = 0; c < CARRIERS; c++) arm_slot(CARRIERS * direct_port[c] + c);
    wait_slots(EMB_FRAMES, RECOVERY_TIMEOUT_NS, "changed direct ends");

    // Move carrier 0 to its high end under carriers 1 and 2
    slot_armed[0] = 1'b0;
    set_delay(0, 0, end_max(0, 1'b0));
    note_direct_delays(direct_port);
    map_slots();
    #(SETTLE_NS);
    arm_slot(0);
    wait_slots(EMB_FRAMES, RECOVERY_TIMEOUT_NS, "carrier 0 at its high end");

    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) begin
      int low = round == 0 ? 0 : 4;
      int high = round == 0 ? 4 : 6;

      // Stop checking the slots that the channels' streams leave
      // Channel ch takes stream ch of link 0, which feeds its direct slot until the first round.
      for (int row = low; row < high; row++) begin
        int ch = rs_row_channel[row];
        if (cfg_rs[ch].enable) slot_armed[CARRIERS * cfg_rs[ch].port + cfg_rs[ch].carrier] = 1'b0;
        else slot_armed[CARRIERS * cfg_route[0][ch].port + cfg_route[0][ch].carrier] = 1'b0;
      end

      // Write the first ends, then route the channels there
      /*verilator unroll_disable*/
      for (int row = low; row < high; row++) begin
        int carrier = rs_carrier[row];
        int delay = rs_first_max[row] ? end_max(carrier, 1'b1) : end_min(carrier, 1'b1);
        set_end_delay(rs_port[row], carrier, delay, rs_first_max[row]);
        note($sformatf("resampled port %0d carrier %0d delay %0d, s = %0d, channel %0d", rs_port[row], carrier,
                       delay, read_start(rs_port[row], carrier), rs_row_channel[row]));
      end
      wait_delays_loaded();
      /*verilator unroll_disable*/
      for (int row = low; row < high; row++) begin
        int ch = rs_row_channel[row];
        set_rs(ch, rs_channel(rs_port[row], rs_carrier[row], rs_delay, rs_fraction, 1'b0));
        if (!cfg_route[0][ch].resampled) set_route(0, ch, resampled_route(ch));
      end
      map_slots();
      #(SETTLE_NS + rs_fill_ns());
      for (int row = low; row < high; row++) arm_slot(CARRIERS * rs_port[row] + rs_carrier[row]);
      wait_slots(EMB_FRAMES, RECOVERY_TIMEOUT_NS, "first resampled ends");

      // Change each to its other end in traffic
      /*verilator unroll_disable*/
      for (int row = low; row < high; row++) begin
        int carrier = rs_carrier[row];
        int delay = rs_first_max[row] ? end_min(carrier, 1'b1) : end_max(carrier, 1'b1);
        slot_armed[CARRIERS * rs_port[row] + carrier] = 1'b0;
        set_end_delay(rs_port[row], carrier, delay, !rs_first_max[row]);
        note($sformatf("resampled port %0d carrier %0d delay to %0d, s = %0d", rs_port[row], carrier, delay,
                       read_start(rs_port[row], carrier)));
      end
      map_slots();
      #(SETTLE_NS);
      for (int row = low; row < high; row++) arm_slot(CARRIERS * rs_port[row] + rs_carrier[row]);
      wait_slots(EMB_FRAMES, RECOVERY_TIMEOUT_NS, "changed resampled ends");
    end

    // Three links write one memory in step
    // Links 1 and 2 start, and every stream of links 0 to 2 goes direct: stream k of link l to carrier k of port
    // l, and stream 5 of link l to carrier l of port 3. The three links release in phase and issue their streams
    // in step, so their streams 5 request memory A of port 3 in the same cycle of every even frame. Link 2, last
    // in the round-robin order there, waits two cycles while its next frame is already taken, and its stream 0
    // must still be written.
    disarm_all();
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < CARRIERS; c++) set_delay(p, c, delay_middle(c, 1'b0));
    wait_delays_loaded();
    for (int s = 0; s < STREAMS - 1; s++) set_route(0, s, direct_route(0, s));
    set_route(0, 5, direct_route(3, 0));

    // Disable each channel at its own port and carrier. A channel's outputs already in its pipeline are written
    // where RS_CTRL points when they leave it.
    for (int ch = 0; ch < CHANNELS; ch++) begin
      rs_ctrl_t ctrl = cfg_rs[ch];
      ctrl.enable = 1'b0;
      set_rs(ch, ctrl);
    end
    active_links = 4'b0111;
    jlink_rst_n[1] = 1'b1;
    jlink_rst_n[2] = 1'b1;
    for (int l = 1; l < 3; l++) set_link(l, RELEASE_OFFSET, 1'b0);
    for (int l = 1; l < 3; l++)
      for (int s = 0; s < STREAMS; s++) set_route(l, s, s == 5 ? direct_route(3, l) : direct_route(l, s));
    wait_released(4'b0110, RELEASE_TIMEOUT_NS);
    #(SETTLE_NS);
    arm_all();
    wait_slots(2 * EMB_FRAMES, RECOVERY_TIMEOUT_NS, "three links on one memory");

    // Four links at the stall allowance
    // Link 3 starts and 18 streams take the map above, in which six memories are written from two or three
    // links. Link 2 issues all six streams and meets 3 stall cycles in a frame pair, the allowance of the delay
    // range, and its sixth stream feeds carrier 1 of port 2 at the low end at its worst start. A write a few
    // cycles later than the range allows for meets the read of its slot as a slot collision of the sample RAM.
    disarm_all();
    for (int l = 0; l < 3; l++)
      for (int s = 0; s < STREAMS; s++) set_route(l, s, '0);
    set_end_delay(2, 1, end_min(1, 1'b0, 2), 1'b0);
    wait_delays_loaded();
    active_links = 4'b1111;
    jlink_rst_n[3] = 1'b1;
    set_link(3, RELEASE_OFFSET, 1'b0);
    for (int l = 0; l < LINKS; l++)
      for (int s = 0; s < STREAMS; s++)
        if (ALLOWANCE_PORT[STREAMS * l + s] >= 0)
          set_route(l, s, direct_route(ALLOWANCE_PORT[STREAMS * l + s], ALLOWANCE_CARRIER[STREAMS * l + s]));
    note($sformatf("port 2 carrier 1 delay %0d, s = %0d", cfg_delay[2][1], read_start(2, 1)));
    wait_released(4'b1000, RELEASE_TIMEOUT_NS);
    #(SETTLE_NS);
    arm_all();
    wait_slots(2 * EMB_FRAMES, RECOVERY_TIMEOUT_NS, "four links at the stall allowance");

    // Contended maps of the cycle model
    // Sign-off allows the bench twelve runs, all taken, so the maps end this run.
    fifo_load_phase();
  endtask

  // Program resampler channel 0 at a fixed delay outside the ring and check that its fill reads outside 3 to
  // 15 and that every output in between counted a fault
  task automatic check_fixed_faults(int delay);
    localparam int OUTPUTS = 16;
    logic [31:0] first;
    logic [31:0] last;
    realtime first_ns;
    int counted;
    int periods;
    set_rs(0, rs_channel(0, 0, delay, 16'h4000, 1'b0));
    #(4 * 3 * CPRI_PERIOD);
    register_read(REG_RS_STATUS, first);
    first_ns = $realtime;
    #(OUTPUTS * 3 * CPRI_PERIOD);
    register_read(REG_RS_STATUS, last);
    counted = (int'(last[15:8]) - int'(first[15:8]) + 256) % 256;
    periods = int'(($realtime - first_ns) / (3 * CPRI_PERIOD));
    note($sformatf("rs_delay %0d: fill %0d, %0d faults counted in %0d output periods", delay, last[5:0], counted,
                   periods));
    if (last[5:0] >= FILL_MIN && last[5:0] <= FILL_MAX)
      fail($sformatf("rs_delay %0d: fill %0d inside %0d to %0d", delay, last[5:0], FILL_MIN, FILL_MAX));
    if (counted < periods - 1 || counted > periods + 1)
      fail($sformatf("rs_delay %0d: %0d faults counted in %0d output periods", delay, counted, periods));
  endtask

  // Resample the streams that no other run resamples
  // Each channel is stopped at its own slot before its stream changes, and its slot is checked again only after
  // the new stream has filled it. The other routes of the run keep their traffic.
  task automatic resample_rest_phase();
    note("streams that no other run resamples");

    // Start links 2 and 3, which the second round needs
    active_links = 4'b1111;
    for (int l = 2; l < LINKS; l++) begin
      jlink_rst_n[l] = 1'b1;
      set_link(l, RELEASE_OFFSET, 1'b0);
    end

    // Clear the direct routes into the channels' slots
    disarm_all();
    /*verilator unroll_disable*/
    for (int l = 0; l < LINKS; l++)
      for (int s = 0; s < STREAMS; s++)
        if (cfg_route[l][s].enable && !cfg_route[l][s].resampled && cfg_route[l][s].port == RS_REST_PORT
            && cfg_route[l][s].carrier < CHANNELS)
          set_route(l, s, '0);

    // Give the channels' slots their delays
    for (int ch = 0; ch < CHANNELS; ch++) set_delay(RS_REST_PORT, ch, delay_middle(ch, 1'b1));
    wait_delays_loaded();

    /*verilator unroll_disable*/
    for (int round = 0; round < RS_REST_ROUNDS; round++) begin
      // Stop every channel and clear the routes into it
      disarm_all();
      for (int ch = 0; ch < CHANNELS; ch++)
        if (cfg_rs[ch].enable) begin
          rs_ctrl_t ctrl = cfg_rs[ch];
          ctrl.enable = 1'b0;
          set_rs(ch, ctrl);
        end
      /*verilator unroll_disable*/
      for (int l = 0; l < LINKS; l++)
        for (int s = 0; s < STREAMS; s++)
          if (cfg_route[l][s].resampled) set_route(l, s, '0);
      if (round > 0) wait_released(4'b1100, RELEASE_TIMEOUT_NS);

      // Route this round's streams through the four channels
      /*verilator unroll_disable*/
      for (int ch = 0; ch < CHANNELS; ch++) begin
        int link = RS_REST_LINK[CHANNELS * round + ch];
        int stream = RS_REST_STREAM[CHANNELS * round + ch];
        set_rs(ch, rs_channel(RS_REST_PORT, ch, rs_delay, RS_REST_FRACTION, 1'b0));
        set_route(link, stream, resampled_route(ch));
        note($sformatf("link %0d stream %0d through channel %0d to port %0d carrier %0d", link, stream, ch,
                       RS_REST_PORT, ch));
      end
      #(SETTLE_NS + rs_fill_ns());
      arm_all();
      wait_slots(EMB_FRAMES, RECOVERY_TIMEOUT_NS, $sformatf("resampled streams, round %0d", round));
    end
  endtask

  // On-grid carrier through the resampler at a step of one and a fraction of 0.25, across resets, then a channel
  // stopped and moved in traffic, and last the streams that no other run resamples
  task automatic test_resampler_grid();
    stream_smooth[0][0] = 1'b1;
    start_design(4'b0001);
    set_delay(0, 0, delay_middle(0, 1'b1));
    set_rs(0, rs_channel(0, 0, rs_delay, 16'h4000, 1'b0));
    set_route(0, 0, resampled_route(0));
    for (int s = 1; s < STREAMS; s++) begin
      set_delay(0, s, delay_middle(s, 1'b0));
      set_route(0, s, direct_route(0, s));
    end
    register_check(REG_RS_STEP, STEP_ONE);
    start_checking(4'b0001);
    wait_slots(2 * EMB_FRAMES, RECOVERY_TIMEOUT_NS, "fraction 0.25");
    note($sformatf("resampled carrier at offset %0d samples", slot_offset[0]));

    // A fixed delay whose fill falls outside 3 to 15 counts a fault at every output (specification,
    // Fixed-delay mode). The outputs are then not specified, so the checker stops first.
    disarm_all();
    check_fixed_faults(1);
    check_fixed_faults(20);
    set_rs(0, rs_channel(0, 0, rs_delay, 16'h4000, 1'b0));
    #(SETTLE_NS + rs_fill_ns());
    arm_all();
    wait_slots(EMB_FRAMES, RECOVERY_TIMEOUT_NS, "fraction 0.25 after the faults");
    reset_links(4'b0001);
    reset_core();
    reset_cpri();

    // Stop and move a channel in traffic
    retarget_phase();

    // Resample the remaining streams
    resample_rest_phase();
  endtask
