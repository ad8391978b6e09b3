  // SHARED SET-UP
  function automatic void bins_range(input int first, input int count, output int bin_list [$]);
    bin_list = {};
    for (int b = first; b < first + count; b++)
      bin_list.push_back(b);
  endfunction

  // both banks hold the tones' settings, with the given gates
  task automatic program_tones(input int first, input int count, input logic [15:0] gate0,
                               input logic [15:0] gate1);
    int          bin_list [$];
    logic [63:0] words0 [$];
    logic [63:0] words1 [$];
    bins_range(first, count, bin_list);
    foreach (bin_list[k]) begin
      words0.push_back(tone_settings(bin_list[k], gate0));
      words1.push_back(tone_settings(bin_list[k], gate1));
    end
    program_banks(bin_list, words0, words1);
  endtask

  task automatic chirp_cycles_figure();
    real worst;
    int  intervals;
    worst = 0.0;
    intervals = 0;
    // the first two chirps fill the pipeline; later ones are steady
    for (int k = 2; k < tlast_result_time.size(); k++) begin
      real cycles;
      cycles = (tlast_result_time[k] - tlast_result_time[k - 1]) / core_period;
      if (cycles > worst)
        worst = cycles;
      intervals++;
    end
    if (intervals == 0)
      fail("no steady chirp interval measured");
    $display("FIGURE chirp_cycles %0d", $rtoi($ceil(worst)));
  endtask

  // 1 SUSTAINED WORKLOAD
  task automatic run_workload();
    int          chirps;
    int          bin_list [$];
    logic [63:0] words [$];
    chirps = 5;
    void'($value$plusargs("chirps=%d", chirps));
    tones_random(300.0, 24000.0);
    bring_up();
    bins_range(0, 256, bin_list);
    foreach (bin_list[k])
      words.push_back(tone_settings(bin_list[k], (k % 2) ? 16'h1900 : 16'h0000));

    // chirp 0 initializes every bin while bank 1 is written; its tlast then applies the swap
    fork
      send_chirp(0, 0, 256, 4'hF, 0, 1'b1);
      begin
        settings_stream(1'b1, bin_list, words);
        request_swap();
      end
    join
    #(SWAP_BOUND_NS);
    send_last(0, 255);
    tlast_result_time.delete();
    for (int chirp = 1; chirp < chirps; chirp++)
      send_chirp(chirp, 0, 256);
    drain();

    wait_bank_free();
    if (count_bank[1] != (chirps - 1) * 1024)
      fail($sformatf("%0d results used bank 1, expected %0d", count_bank[1], (chirps - 1) * 1024));
    if (count_init != 1024)
      fail($sformatf("%0d initializations, expected 1024", count_init));
    // chirp 0 ends with the held tlast, so its interval is not steady
    chirp_cycles_figure();
  endtask

  // 2 UNCONTENDED LATENCY
  // Isolated samples after gaps of 8 to 79 sample cycles. The sample clock runs 0.4% slow here,
  // so its edges also walk across the core clock's phases and every offset against the lane's
  // slot counter is reached, whatever its interval.
  task automatic run_latency();
    int  isolated;
    real fastest;
    smp_period = SMP_PERIOD * 1.004;
    tones_random(2000.0, 20000.0);
    bring_up();
    program_tones(0, 8, 16'h0000, 16'h0000);
    drain();
    isolated = 0;
    latency_worst = 0.0;
    latency_samples = 0;
    for (int gap = 0; gap < 72; gap++) begin
      sample_t s;
      s = tone_sample(gap % 4, (gap / 4) % 8, gap / 32);
      smp_cycles(8 + gap);
      offer(s);
      hs_time = $realtime;
      latency_armed = 1'b1;
      for (int waited = 0; latency_armed && waited < 2000; waited++)
        core_cycles(1);
      if (latency_armed) begin
        fail("isolated sample gave no result within 2000 cycles");
        latency_armed = 1'b0;
      end
      if (isolated == 0 || latency_last < fastest)
        fastest = latency_last;
      isolated++;
      drain();
    end
    if (latency_samples != isolated)
      fail($sformatf("%0d latencies measured for %0d samples", latency_samples, isolated));
    note($sformatf("isolated latency from %0d to %0d core cycles", $rtoi(fastest),
                   $rtoi(latency_worst)));
    $display("FIGURE latency_cycles %0d", $rtoi(latency_worst));
  endtask

  // 3 RESULT BACK-PRESSURE, REPEATED BIN TAGS AND SHORT CHIRPS
  task automatic run_stalls();
    tones_random(500.0, 20000.0);
    bring_up();
    program_tones(0, 16, 16'h1400, 16'h0000);

    // bin-major chirps against a random m_axis_tready
    ready_percent = 40;
    for (int chirp = 0; chirp < 3; chirp++)
      send_chirp(chirp, 0, 16, 4'hF, 20);

    // one bin repeated back to back on every channel, then two bins interleaved
    ready_percent = 70;
    for (int r = 0; r < 4; r++)
      for (int c = 0; c < 4; c++)
        for (int k = 0; k < 4; k++)
          offer(tone_sample(c, 3 + r, 10 + k));
    for (int k = 0; k < 24; k++)
      offer(tone_sample(k % 4 == 3 ? 1 : 2, (k % 2) ? 5 : 6, 20 + k / 2));

    // a long stall fills every FIFO, then random order with random gaps
    ready_percent = 0;
    fork
      for (int k = 0; k < 120; k++) begin
        offer(tone_sample(rnd_range(0, 3), rnd_range(0, 15), 40 + k / 16,
                          k == 119));
        if (rnd() % 4 == 0)
          smp_cycles(rnd_range(1, 6));
      end
      begin
        core_cycles(3000);
        ready_percent = 55;
      end
    join
    ready_percent = 100;
    drain();

    // four-sample chirps through a full wrap of the chirp count, tlast on each channel in turn
    ready_percent = 80;
    for (int chirp = 0; chirp < 264; chirp++)
      for (int k = 1; k <= 4; k++) begin
        wait_queue(1);
        queue_sample(tone_sample((chirp + k) % 4, chirp % 16, 60 + chirp, k == 4));
      end
    wait_queue(0);
    ready_percent = 100;
    drain();
  endtask

  // traffic that runs until stopped
  bit traffic_stop = 1'b0;
  int traffic_chirp = 100;

  task automatic traffic(input int bin_list);
    while (!traffic_stop) begin
      send_chirp(traffic_chirp, 0, bin_list, 4'hF, 10);
      traffic_chirp++;
    end
  endtask

  // a ring frame in the first ring cycle after a reset ends, then its outcome checked
  task automatic frame_at_release(input bit core_was_reset);
    logic [31:0] read_data;
    logic [7:0]  status;
    logic [31:0] value;
    dut_frame(CMD_READ, REG_SCALE, 32'h0, read_data, status);
    dut_frame(CMD_NOP, 16'h0, 32'h0, read_data, status);
    // the read either started and completed, or was not seen; the sequence says which
    if (status[4:0] == 5'(ring_seq + 1)) begin
      ring_seq++;
      ring_lost_response = 1'b0;
      for (int k = 0; k < 20 && !status[ST_DONE]; k++)
        dut_frame(CMD_NOP, 16'h0, 32'h0, read_data, status);
      if (!status[ST_ERROR] && read_data !== reg_scale)
        fail($sformatf("SCALE read %h right after reset, expected %h", read_data, reg_scale));
    end else if (status[4:0] != 5'(ring_seq)) begin
      fail($sformatf("ring sequence %0d after a frame at reset release, expected %0d or %0d",
                     status[4:0], ring_seq, ring_seq + 1));
      ring_seq = int'(status[4:0]);
    end
    reg_get(REG_SCALE, value);
    if (value !== reg_scale)
      fail($sformatf("SCALE %h, expected %h", value, reg_scale));
  endtask

  // 4 EACH RESET ALONE IN MID-TRAFFIC
  task automatic run_resets();
    tones_random(500.0, 20000.0);
    bring_up();
    program_tones(0, 32, 16'h0000, 16'h1000);

    for (int which = 0; which < 3; which++) begin
      traffic_stop = 1'b0;
      fork
        traffic(32);
        begin
          smp_cycles(rnd_range(300, 700));
          @(posedge ring_clk);
          #(rnd_range(1, 40));
          // the core reset lands while a stalled result is shown, to see it withdrawn
          if (which == 0) begin
            ready_percent = 0;
            for (int k = 0; k < 4000 && m_axis_tvalid !== 1'b1; k++)
              @(posedge core_clk);
            core_cycles(3);
            #1.0;
          end
          pulse_resets(which == 0, which == 1, which == 2, RESET_MIN_NS + real'(rnd_range(0, 150)));
          ready_percent = 100;
          // first ring cycle after the release
          @(posedge ring_clk);
          frame_at_release(which == 0);
          smp_cycles(rnd_range(200, 500));
          traffic_stop = 1'b1;
        end
      join
      drain();
      read_status();
      if (status_word[0] !== active_bank() || status_word[1])
        fail($sformatf("STATUS %h after reset %0d", status_word, which));
      if (which == 0 && status_word[2:0] != 3'b100)
        fail($sformatf("STATUS %h after a core reset, expected bank 0 and the other bank free",
                       status_word));
      if (which == 0) begin
        // the core reset left bank 0 active; bring bank 1 back with a swap
        scale_for_checking();
        request_swap();
        #(SWAP_BOUND_NS);
        send_chirp(traffic_chirp, 0, 2);
        traffic_chirp++;
        wait_bank_free();
        drain();
      end
    end
    // settings survive the core reset
    for (int b = 0; b < 4; b++) begin
      settings_check(1'b0, b);
      settings_check(1'b1, b);
    end
  endtask

  // Time from a core reset's release to s_axis_tready. The reset is placed on the same phase
  // of both clocks each time, so two calls in a row differ only by the design's own delays.
  task automatic core_reset_to_ready(output real delay);
    real released;
    @(posedge smp_clk);
    #1.0;
    pulse_resets(1'b1, 1'b0, 1'b0, RESET_MIN_NS);
    released = $realtime;
    wait_ready();
    delay = $realtime - released;
    scale_for_checking();
  endtask

  // 5 MINIMUM-LENGTH RESETS AND RESET EDGES ACROSS THE CROSSINGS
  task automatic run_reset_sweep();
    logic [31:0] value;
    logic [7:0]  status;
    real         func_delay;
    real         test_delay;
    tones_random(1000.0, 20000.0);
    bring_up();
    program_tones(0, 8, 16'h0000, 16'h0000);
    drain();

    // every combination at the minimum length, followed by traffic
    for (int mask = 1; mask < 8; mask++) begin
      bit core;
      bit smp;
      bit ring;
      {core, smp, ring} = 3'(mask);
      @(posedge core_clk);
      #(rnd_range(1, 7));
      pulse_resets(core, smp, ring, RESET_MIN_NS);
      wait_ready();
      if (core && active_bank() != 1'b0)
        fail("bench lost track of the bank");
      send_chirp(200 + mask, 0, 2);
      drain();
      read_status();
      reg_get(REG_SCALE, value);
      if (value !== reg_scale)
        fail($sformatf("SCALE %h after reset mask %0d", value, mask));
      if (core)
        scale_for_checking();
    end

    // reset edge stepped across the crossing of one sample, sample domain then core
    for (int domain = 0; domain < 2; domain++)
      for (int step = 0; step < 16; step++) begin
        int channel;
        int bin;
        channel = step % 4;
        bin = step % 8;
        note($sformatf("%s reset %0d core cycles after a sample", domain ? "core" : "sample", step));
        smp_cycles(4);
        offer(tone_sample(channel, bin, 300 + step));
        #(step * core_period + 0.5);
        pulse_resets(domain == 1, domain == 0, 1'b0, RESET_MIN_NS);
        wait_ready();
        // the next sample of the bin shows whether the first one was kept
        offer(tone_sample(channel, bin, 301 + step));
        drain(3000);
        if (domain == 1)
          scale_for_checking();
      end

    // core reset stepped across the ring request of a write
    for (int step = 0; step < 10; step++) begin
      fork
        begin
          logic [31:0] unused;
          response_t answers [$];
          ring_call('{access_t'{CMD_WRITE, REG_SCALE, 32'h0005_0007 + step}}, answers);
          if (!answers[0].lost && !answers[0].status[ST_ERROR] && answers[0].status[ST_BUSY])
            fail("SCALE write refused as busy");
        end
        begin
          int frames;
          frames = ring_frames_started;
          wait (ring_frames_started > frames);
          #(9 * RING_PERIOD + step * core_period + 1.0);
          pulse_resets(1'b1, 1'b0, 1'b0, RESET_MIN_NS);
        end
      join
      wait_ready();
      reg_get(REG_SCALE, value);
      if (value !== 32'h0001_0001)
        fail($sformatf("SCALE %h after a core reset during its write, expected the reset value",
                       value));
    end

    // The same for settings accesses, which wait in the core for the macro port. A reset in
    // that wait ends them with the error bit. A write that completed must have landed, and one
    // cut off may or may not have.
    for (int step = 0; step < 12; step++) begin
      logic [15:0] address;
      logic [31:0] data;
      logic [31:0] previous;
      bit          write;
      bit          done;
      write = step % 2 == 0;
      address = settings_address(1'b1, 8'(60 + step / 2), 1'b0);
      data = 32'h0600_0000 | step;
      reg_get(address, previous);
      fork
        begin
          response_t answers [$];
          ring_call('{access_t'{write ? CMD_WRITE : CMD_READ, address, data}}, answers);
          done = !answers[0].lost && !answers[0].status[ST_ERROR];
          if (done && answers[0].status[ST_BUSY])
            fail($sformatf("settings write to %h refused as busy", address));
          if (done && !write && answers[0].data !== previous)
            fail($sformatf("settings read of %h gave %h, holds %h", address, answers[0].data,
                           previous));
        end
        begin
          int frames;
          frames = ring_frames_started;
          wait (ring_frames_started > frames);
          #(9 * RING_PERIOD + step * core_period + 1.0);
          pulse_resets(1'b1, 1'b0, 1'b0, RESET_MIN_NS);
        end
      join
      wait_ready();
      reg_get(address, value);
      if (write && done && value !== data)
        fail($sformatf("settings write of %h to %h completed, reads %h", data, address, value));
      if (value !== previous && value !== data)
        fail($sformatf("settings %h reads %h after a core reset during its access", address,
                       value));
    end

    // an access that reaches the core during reset ends with the error bit and changes nothing
    assert_resets(1'b1, 1'b0, 1'b0);
    ring_cycles(2);
    reg_write(settings_address(1'b1, 8'd3, 1'b0), 32'hDEAD_BEEF, status);
    if (!status[ST_ERROR])
      fail($sformatf("settings write during core reset gave status %h", status));
    reg_read(REG_ID, value, status);
    if (!status[ST_ERROR])
      fail($sformatf("ID read during core reset gave status %h", status));
    release_resets(1'b1, 1'b0, 1'b0);
    wait_ready();
    settings_check(1'b1, 3);
    scale_for_checking();
    send_chirp(400, 0, 4);
    drain();

    // Test mode bypasses the top's synchronizer of the lanes' reset and each lane's own, four
    // core cycles from core_rst_n to the sweep, so s_axis_tready rises one or two sample cycles
    // sooner. Every reset then acts at once, and traffic runs as before.
    core_reset_to_ready(func_delay);
    test_mode = 1'b1;
    core_reset_to_ready(test_delay);
    note($sformatf("s_axis_tready %0.1f ns after the core reset's release, %0.1f ns in test mode",
                   func_delay, test_delay));
    if (func_delay - test_delay < SMP_PERIOD - 1.0 ||
        func_delay - test_delay > 2.0 * SMP_PERIOD + 1.0)
      fail($sformatf("s_axis_tready %0.1f ns after the release in test mode, %0.1f ns outside it",
                     test_delay, func_delay));
    send_chirp(401, 0, 8);
    drain();
    pulse_resets(1'b0, 1'b1, 1'b1, RESET_MIN_NS);
    wait_ready();
    send_chirp(402, 0, 8);
    drain();
    reg_get(REG_SCALE, value);
    if (value !== reg_scale)
      fail($sformatf("SCALE %h after sample and ring resets in test mode", value));
    test_mode = 1'b0;
  endtask

  // 6 BANK SWAPS
  task automatic swap_at(input int delta);
    fork
      request_swap();
      begin
        int frames;
        frames = ring_frames_started;
        wait (ring_frames_started > frames);
        #(9 * RING_PERIOD + delta * SMP_PERIOD);
        send_last(traffic_chirp, 1);
      end
    join
    traffic_chirp++;
  endtask

  task automatic run_banks();
    int          bin_list [$];
    logic [63:0] words [$];
    logic [31:0] value;
    logic [7:0]  status;
    tones_random(2000.0, 16000.0);
    bring_up();
    // bank 0 never gates, bank 1 gates almost every update
    program_tones(0, 12, 16'h0000, 16'h0001);
    drain();

    // the swap request placed in every smp cycle across the chirp boundary
    for (int delta = -4; delta <= 18; delta++) begin
      send_chirp(traffic_chirp, 0, 2, 4'hF, 0, 1'b1);
      swap_at(delta);
      send_chirp(traffic_chirp, 0, 2);
      traffic_chirp++;
      send_chirp(traffic_chirp, 0, 2);
      traffic_chirp++;
      wait_bank_free();
      drain();
      note($sformatf("tlast of chirp %0d placed %0d smp cycles after the swap request, swap applied after chirp %0d",
                     last_tlast_index - 2, delta, swaps[$].a_lo));
    end

    // sample-domain reset in mid-chirp, at both bank parities
    for (int parity = 0; parity < 2; parity++) begin
      send_chirp(traffic_chirp, 0, 2, 4'b0011, 0, 1'b1);
      pulse_resets(1'b0, 1'b1, 1'b0, RESET_MIN_NS);
      wait_ready();
      send_chirp(traffic_chirp, 0, 2);
      traffic_chirp++;
      request_swap();
      #(SWAP_BOUND_NS);
      send_chirp(traffic_chirp, 0, 2);
      traffic_chirp++;
      wait_bank_free();
      drain();
    end

    // channel 2 silent for the chirp whose tlast applies the swap
    request_swap();
    #(SWAP_BOUND_NS);
    send_chirp(traffic_chirp, 0, 3, 4'b1011);
    traffic_chirp++;
    send_chirp(traffic_chirp, 0, 3);
    traffic_chirp++;
    wait_bank_free();
    drain();

    // old-bank samples held back by a stalled result stream
    ready_percent = 0;
    request_swap();
    #(SWAP_BOUND_NS);
    send_chirp(traffic_chirp, 0, 12);
    traffic_chirp++;
    fork
      send_chirp(traffic_chirp, 0, 12);
      begin
        core_cycles(400);
        read_status();
        if (status_word[2])
          fail($sformatf("STATUS %h: inactive bank free with old-bank samples held back", status_word));
        bins_range(0, 12, bin_list);
        words = {};
        foreach (bin_list[k])
          words.push_back(tone_settings(bin_list[k], 16'h0000) ^ 64'h0000_0000_0000_0100);
        settings_stream(~active_bank(), bin_list[0:1], words[0:1], 1'b1);
        ready_percent = 100;
      end
    join
    traffic_chirp++;
    // written at once when free, so a late old-bank sample would read the new word
    wait_bank_free();
    settings_stream(~active_bank(), bin_list, words);
    drain();
    settings_check(~active_bank(), 0);
    settings_check(active_bank(), 0);

    // Two samples of one bin end the chirp on every channel, and the next chirp follows at
    // once. Each lane then holds an old-bank update, an old-bank sample of the same bin that
    // waits for its write-back, and a new-bank sample close behind.
    for (int round = 0; round < 2; round++) begin
      request_swap();
      #(SWAP_BOUND_NS);
      for (int c = 0; c < 4; c++)
        for (int k = 0; k < 2; k++) begin
          wait_queue(1);
          queue_sample(tone_sample(c, 4, traffic_chirp, c == 3 && k == 1));
        end
      traffic_chirp++;
      for (int c = 0; c < 4; c++) begin
        wait_queue(1);
        queue_sample(tone_sample(c, 5, traffic_chirp));
      end
      wait_queue(0);
      wait_bank_free();
      drain();
    end
    if (count_bank[0] == 0 || count_bank[1] == 0 || count_gated == 0)
      fail("the banks were not both exercised");
  endtask

  // phase ramps, one rising and one falling on every channel
  localparam real RAMP_AMPLITUDE = 20000.0;
  localparam real RAMP_STEP = 0.02;
  localparam real RAMP_TOP = 0.45;

  real ramp_phase [4][2];
  real ramp_rate [4][2];

  function automatic sample_t ramp_sample(input int channel, input int side, input bit last);
    real     angle;
    sample_t s;
    angle = 6.283185307179586 * ramp_phase[channel][side];
    s.channel = 2'(channel);
    s.bin = 8'(29 + side);
    s.i = clip16(RAMP_AMPLITUDE * $cos(angle) + 10.0 * random_source::normal());
    s.q = clip16(RAMP_AMPLITUDE * $sin(angle) + 10.0 * random_source::normal());
    s.last = last;
    return s;
  endfunction

  // 7 GATING, COVARIANCE CAP AND FULL-SCALE TONES
  task automatic run_gating();
    int          bin_list [$];
    logic [63:0] words [$];
    int          results_before;
    int          init_before;
    int          capped_before;
    int          uncapped;
    tones_random(3000.0, 12000.0);
    // bins 16 to 19: full-scale tone with r = 1
    for (int b = 16; b < 20; b++) begin
      tone_amplitude[b] = 32000.0 - real'(b - 16) * 300.0;
      tone_clutter_i[b] = 0.0;
      tone_clutter_q[b] = 0.0;
      tone_noise[b] = 0.6;
    end
    // bins 51 to 66: strong tones for the zero phase cap
    for (int b = 51; b < 67; b++)
      tone_amplitude[b] = 14000.0 + real'(b - 51) * 400.0;
    // bin 20: no tone and amplitude 0, so its phase variance grows to the cap
    tone_amplitude[20] = 0.0;
    tone_noise[20] = 30.0;
    bring_up();
    reg_set(REG_SCALE, 32'h1234_FFFF);
    reg_set(REG_CAP_PHASE, 32'h003F_8000);
    reg_set(REG_INIT_RATE, 32'h0039_0000);

    bins_range(0, 21, bin_list);
    foreach (bin_list[k]) begin
      logic [63:0] word;
      word = tone_settings(bin_list[k], bin_list[k] < 16 ? 16'h0900 : 16'h0000);
      if (bin_list[k] >= 16 && bin_list[k] < 20)
        word[31:16] = {5'd0, 11'd1};
      if (bin_list[k] == 20)
        word[47:32] = 16'h0000;
      words.push_back(word);
    end
    // bins 21 to 28 with rate noise exponents from 44 to 51, 29 and 30 for the ramps, and
    // 31 to 34 for low caps
    for (int b = 21; b < 35; b++) begin
      bin_list.push_back(b);
      if (b == 29 || b == 30)
        words.push_back({16'h0000, 6'd4, 5'd4, 5'd0, 5'd0, 11'd100, 16'($rtoi(RAMP_AMPLITUDE))});
      else
        words.push_back({16'h0000, 6'(b < 29 ? 23 + b : 8), 5'd4, 5'd2, 5'd0, 11'd400,
                         16'($rtoi(tone_amplitude[b]))});
    end
    // bins 35 to 66 for the corner settings at the end
    for (int b = 35; b < 67; b++) begin
      bin_list.push_back(b);
      words.push_back({16'h0000, 6'(rnd_range(6, 12)), 5'(rnd_range(2, 8)), 5'(rnd_range(0, 8)),
                       5'd0, 11'd400, 16'($rtoi(tone_amplitude[b]))});
    end
    program_banks(bin_list, words, words);

    for (int chirp = 0; chirp < 30; chirp++)
      for (int b = 0; b < 21; b++)
        for (int c = 0; c < 4; c++) begin
          sample_t s;
          s = tone_sample(c, b, chirp, b == 20 && c == 3);
          // outliers: a quarter turn away from the tone
          if (b < 16 && rnd() % 8 == 0) begin
            logic [15:0] rotated;
            rotated = s.i;
            s.i = clip16(-real'($signed(s.q)));
            s.q = rotated;
          end
          offer(s);
        end
    drain();
    if (count_gated < 8)
      fail($sformatf("only %0d gated results", count_gated));
    if (count_capped < 4)
      fail($sformatf("only %0d capped results", count_capped));
    if (count_init < 21 * 4 + count_capped)
      fail("capped bins were not all re-initialized");

    // Zero initial clutter and rate variances clear their rows and columns at the first
    // write-back, and rate noise exponents of 48 and above give no rate noise.
    reg_set(REG_INIT_CLUTTER, 32'h0);
    reg_set(REG_INIT_RATE, 32'h0);
    for (int chirp = 30; chirp < 34; chirp++)
      send_chirp(chirp, 21, 8);
    drain();
    reg_set(REG_INIT_CLUTTER, 32'h0052_0000);
    reg_set(REG_INIT_RATE, 32'h0038_0000);
    reg_set(REG_CAP_PHASE, 32'h0040_0000);

    // Clutter and rate caps below the initial variances hold those terms at their caps
    reg_set(REG_CAP_CLUTTER, 32'h0050_0000);
    reg_set(REG_CAP_RATE, 32'h0037_0000);
    for (int chirp = 34; chirp < 37; chirp++)
      send_chirp(chirp, 31, 4);
    drain();

    // An initial phase variance of 2^32 under the largest caps makes the gate statistic of
    // some early updates negative, and each such update must be flagged as a fault.
    reg_set(REG_CAP_CLUTTER, 32'h007F_FFFF);
    reg_set(REG_CAP_PHASE, 32'h007F_FFFF);
    reg_set(REG_CAP_RATE, 32'h007F_FFFF);
    reg_set(REG_INIT_PHASE, 32'h0060_0000);
    for (int chirp = 40; chirp < 44; chirp++)
      send_chirp(chirp, 35, 16);
    drain();
    note($sformatf("%0d faults", count_fault));
    if (count_fault == 0)
      fail("no update faulted under an initial phase variance of 2^32");

    // A zero phase cap is reached by every positive phase variance, here with the other caps
    // still at their maximum. An update that is neither capped nor an initialization has left
    // the variance at or below zero, and must not be flagged.
    results_before = results;
    init_before = count_init;
    capped_before = count_capped;
    reg_set(REG_INIT_PHASE, 32'h003E_0000);
    reg_set(REG_INIT_RATE, 32'h0040_0000);
    reg_set(REG_CAP_PHASE, 32'h0);
    for (int chirp = 44; chirp < 52; chirp++)
      send_chirp(chirp, 51, 16);
    drain();
    uncapped = (results - results_before) - (count_init - init_before) -
               (count_capped - capped_before);
    note($sformatf("%0d updates under a zero phase cap neither capped nor initializing", uncapped));
    if (uncapped == 0)
      fail("no update left the phase variance at or below zero under a zero phase cap");
    reg_set(REG_INIT_RATE, 32'h0038_0000);
    reg_set(REG_CAP_CLUTTER, 32'h0060_0000);
    reg_set(REG_CAP_PHASE, 32'h0040_0000);
    reg_set(REG_CAP_RATE, 32'h003C_0000);

    // SATURATED DISPLACEMENT
    // Bins 29 and 30 of every channel follow phase ramps of both signs. The rate climbs by
    // 0.02 turn a chirp to 0.45, so the phase passes 64 turns after about 155 chirps, and
    // from there on the displacement saturates at a DISP_SCALE of 0xFFFF.
    for (int c = 0; c < 4; c++)
      for (int side = 0; side < 2; side++) begin
        ramp_phase[c][side] = real'(rnd() % 1000) / 1000.0;
        ramp_rate[c][side] = 0.0;
      end
    for (int chirp = 0; chirp < 170; chirp++)
      for (int c = 0; c < 4; c++)
        for (int side = 0; side < 2; side++) begin
          wait_queue(1);
          queue_sample(ramp_sample(c, side, c == 3 && side == 1));
          ramp_rate[c][side] += side ? -RAMP_STEP : RAMP_STEP;
          if (ramp_rate[c][side] > RAMP_TOP)
            ramp_rate[c][side] = RAMP_TOP;
          if (ramp_rate[c][side] < -RAMP_TOP)
            ramp_rate[c][side] = -RAMP_TOP;
          ramp_phase[c][side] += ramp_rate[c][side];
        end
    wait_queue(0);
    drain();
    note($sformatf("%0d displacements saturated high and %0d low", count_disp_high, count_disp_low));
    if (count_disp_high == 0 || count_disp_low == 0)
      fail("the displacement never saturated on one side");
  endtask

  // 8 RING ACCESSES, RING RESETS AND EMPTY_BIN
  task automatic ring_registers();
    logic [31:0] value;
    logic [7:0]  status;
    logic [15:0] floats [6] = '{REG_INIT_CLUTTER, REG_INIT_PHASE, REG_INIT_RATE, REG_CAP_CLUTTER,
                                REG_CAP_PHASE, REG_CAP_RATE};
    logic [31:0] resets [6] = '{32'h520000, 32'h3E0000, 32'h380000, 32'h600000, 32'h400000,
                                32'h3C0000};
    logic [15:0] write_only [2] = '{REG_CONTROL, REG_EMPTY_BIN};
    logic [15:0] unmapped [5] = '{16'h000B, 16'h0FFF, 16'h1400, 16'h8000, 16'hFFFF};

    // reset values, write-only registers, unmapped addresses
    foreach (floats[k]) begin
      reg_get(floats[k], value);
      if (value !== resets[k])
        fail($sformatf("register %h reads %h after reset, expected %h", floats[k], value, resets[k]));
    end
    reg_get(REG_SCALE, value);
    if (value !== reg_scale)
      fail($sformatf("SCALE reads %h, written %h", value, reg_scale));
    foreach (write_only[k]) begin
      reg_read(write_only[k], value, status);
      if (status[ST_ERROR] || value !== 32'h0)
        fail($sformatf("write-only register %h read %h, status %h", write_only[k], value, status));
    end
    foreach (unmapped[k]) begin
      reg_read(unmapped[k], value, status);
      if (!status[ST_ERROR])
        fail($sformatf("read of unmapped %h gave status %h", unmapped[k], status));
      reg_write(unmapped[k], 32'h1234_5678, status);
      if (!status[ST_ERROR])
        fail($sformatf("write of unmapped %h gave status %h", unmapped[k], status));
    end
    reg_write(REG_ID, 32'h0, status);
    reg_get(REG_ID, value);
    if (value !== 32'h50544B01)
      fail("ID changed by a write");

    // floating-point fields keep 24 bits, SCALE all 32
    foreach (floats[k]) begin
      reg_set(floats[k], 32'hA5000000 | (resets[k] + 32'h1234));
      reg_get(floats[k], value);
      if (value !== resets[k] + 32'h1234)
        fail($sformatf("register %h reads %h", floats[k], value));
      reg_set(floats[k], resets[k]);
    end
    reg_set(REG_SCALE, 32'hFEDC_BA98);
    reg_get(REG_SCALE, value);
    if (value !== 32'hFEDC_BA98)
      fail($sformatf("SCALE reads %h", value));
    reg_set(REG_SCALE, 32'h0001_0001);
  endtask

  task automatic ring_frames();
    logic [31:0] value;
    logic [31:0] read_data;
    logic [7:0]  status;
    // short frames start nothing, long ones work, frames for the peer pass in between
    for (int length = 1; length < 8; length++) begin
      dut_frame(CMD_WRITE, REG_SCALE, 32'h0BAD_0000 | length, read_data, status, length);
      peer_access(CMD_WRITE, 16'(length), 32'hC0DE_0000 | length);
    end
    dut_frame(CMD_NOP, 16'h0, 32'h0, read_data, status);
    if (status[4:0] != 5'(ring_seq))
      fail($sformatf("short frames started accesses: sequence %0d, expected %0d", status[4:0],
                     5'(ring_seq)));
    reg_get(REG_SCALE, value);
    if (value !== reg_scale)
      fail($sformatf("a short frame wrote SCALE: %h", value));
    for (int length = 9; length < 14; length += 2) begin
      dut_frame(CMD_WRITE, REG_SCALE, 32'h0002_0000 | length, read_data, status, length);
      ring_seq++;
      peer_access(CMD_READ, 16'(length - 8), 32'h0, length);
      peer_access(CMD_WRITE, 16'd40, 32'h0);
      dut_frame(CMD_READ, REG_SCALE, 32'h0, read_data, status, length);
      ring_seq++;
      dut_frame(CMD_NOP, 16'h0, 32'h0, read_data, status);
      if (!status[ST_DONE] || status[4:0] != 5'(ring_seq) || read_data !== (32'h0002_0000 | length))
        fail($sformatf("long frame access: data %h status %h", read_data, status));
    end
    reg_set(REG_SCALE, 32'h0001_0001);
  endtask

  task automatic ring_settings();
    int          bin_list [$];
    logic [63:0] words [$];
    logic [31:0] value;
    logic [7:0]  status;
    // active bank 0 is refused, inactive bank 1 is written, both read back
    bin_list = '{7, 8, 200};
    words = '{64'h1111_2222_3333_4444, 64'h5555_6666_7777_8888, 64'h9999_AAAA_BBBB_CCCC};
    settings_stream(1'b0, bin_list, words, 1'b1);
    settings_stream(1'b1, bin_list, words);
    foreach (bin_list[k]) begin
      settings_check(1'b1, bin_list[k]);
      reg_read(settings_address(1'b0, bin_list[k][7:0], 1'b0), value, status);
      if (status[ST_ERROR] || status[ST_BUSY])
        fail($sformatf("read of the active bank refused, status %h", status));
    end
  endtask

  // ring_rst_n at its minimum length from each byte of a frame for this node or the peer
  task automatic ring_reset_bytes();
    logic [31:0] value;
    logic [31:0] previous;
    for (int node = 0; node < 2; node++)
      for (int position = 0; position < 10; position++) begin
        previous = reg_scale;
        fork
          begin
            if (node == 0) begin
              logic [31:0] read_data;
              logic [7:0]  status;
              dut_frame(CMD_WRITE, REG_SCALE, 32'h0100_0000 | position, read_data, status);
            end else begin
              peer_access(CMD_WRITE, 16'(position), 32'h7000_0000 | position);
            end
          end
          begin
            int frames;
            frames = ring_frames_started;
            wait (ring_frames_started > frames);
            #(position * RING_PERIOD + RING_PERIOD / 2.0);
            pulse_resets(1'b0, 1'b0, 1'b1, RESET_MIN_NS);
          end
        join
        ring_cycles(2);
        // the peer's write went through untouched; this node wrote the value or nothing
        if (node == 1)
          peer_access(CMD_READ, 16'(position), 32'h0);
        reg_get(REG_SCALE, value);
        if (value !== previous && value !== (32'h0100_0000 | position))
          fail($sformatf("SCALE %h after a ring reset at byte %0d", value, position));
        reg_scale = value;
      end
    if (peer_registers[9] !== 32'h7000_0009)
      fail("the downstream node missed a write");
  endtask

  // ring_rst_n swept over the core cycles after the request rises
  task automatic ring_reset_request();
    logic [31:0] value;
    logic [31:0] previous;
    for (int step = 0; step <= 8; step++) begin
      logic [15:0] address;
      logic [31:0] data;
      address = (step % 2) ? settings_address(1'b1, 8'(50 + step), 1'b0) : REG_SCALE;
      data = 32'h0300_0000 | (step << 8) | 32'h11;
      if (step % 2) begin
        reg_get(address, previous);
      end else
        previous = reg_scale;
      fork
        begin
          frame_t f;
          frame_t back;
          f = make_frame(NODE_ADDRESS, CMD_WRITE, address, data);
          ring_send(f, back);
        end
        begin
          int frames;
          frames = ring_frames_started;
          wait (ring_frames_started > frames);
          #(9 * RING_PERIOD + step * core_period + 0.7);
          pulse_resets(1'b0, 1'b0, 1'b1, RESET_MIN_NS);
        end
      join
      ring_cycles(1);
      reg_get(address, value);
      if (value !== previous && value !== data)
        fail($sformatf("%h reads %h after a ring reset %0d core cycles into its write", address,
                       value, step));
      if (step % 2 == 0)
        reg_scale = value;
    end
  endtask

  // EMPTY_BIN: issue one command and track it
  task automatic empty_bin(input int channel, input int bin, input bit expect_busy);
    logic [7:0] status;
    logic [31:0] unused;
    pending_empty[channel][bin].push_back(empty_t'{$realtime, 0.0});
    dut_access(CMD_WRITE, REG_EMPTY_BIN, {22'd0, 2'(channel), 8'(bin)}, unused, status);
    if (status[ST_ERROR])
      fail($sformatf("EMPTY_BIN refused with error, status %h", status));
    if (status[ST_BUSY] != expect_busy)
      fail($sformatf("EMPTY_BIN status %h, busy expected %b", status, expect_busy));
    if (status[ST_BUSY]) begin
      if (pending_empty[channel][bin].size() == 0)
        fail("a refused EMPTY_BIN emptied its bin");
      else
        void'(pending_empty[channel][bin].pop_back());
    end
  endtask

  task automatic confirm_empty();
    for (int k = 0; k < 40; k++) begin
      read_status();
      if (!status_word[12])
        break;
    end
    if (status_word[12])
      fail("STATUS[12] never cleared");
    for (int c = 0; c < 4; c++)
      for (int b = 0; b < 256; b++)
        foreach (pending_empty[c][b][k])
          if (pending_empty[c][b][k].confirmed == 0.0)
            pending_empty[c][b][k].confirmed = $realtime;
  endtask

  task automatic ring_empty_bin();
    scale_for_checking();
    tones_random(3000.0, 12000.0);
    program_tones(0, 4, 16'h0000, 16'h0000);
    for (int chirp = 0; chirp < 2; chirp++)
      send_chirp(chirp, 0, 4);
    drain();

    // the command meets an update of its bin at several offsets
    for (int offset = 0; offset < 6; offset++) begin
      fork
        empty_bin(1, 2, 1'b0);
        begin
          #(offset * 3 * RING_PERIOD);
          offer(tone_sample(1, 2, 10 + offset));
          offer(tone_sample(1, 2, 11 + offset));
        end
      join
      confirm_empty();
      offer(tone_sample(1, 2, 12 + offset));
      drain();
      if (pending_empty[1][2].size() != 0)
        fail("EMPTY_BIN left no trace in the results");
    end

    // A command touches only its own bin, so two updates of another bin that follow it, each
    // alone, must match the model. Each round issues three entries, so the first update
    // falls in the other flight copy of the lane from one round to the next.
    for (int round = 0; round < 4; round++) begin
      empty_bin(2, round, 1'b0);
      confirm_empty();
      for (int k = 0; k < 2; k++) begin
        offer(tone_sample(2, (round + 2) % 4, 20 + 2 * round + k));
        drain();
      end
    end
    for (int b = 0; b < 4; b++)
      offer(tone_sample(2, b, 28));
    drain();
    for (int b = 0; b < 4; b++)
      if (pending_empty[2][b].size() != 0)
        fail($sformatf("EMPTY_BIN of channel 2 bin %0d was not applied", b));

    // a held result stream keeps the first command running, so the second is refused
    ready_percent = 0;
    for (int k = 0; k < 12; k++)
      offer(tone_sample(3, k % 4, 30 + k));
    empty_bin(3, 0, 1'b0);
    empty_bin(3, 1, 1'b1);
    read_status();
    if (!status_word[12])
      fail("STATUS[12] clear while an EMPTY_BIN waits behind a stall");
    ready_percent = 100;
    confirm_empty();
    for (int b = 0; b < 4; b++)
      offer(tone_sample(3, b, 50));
    drain();
    if (pending_empty[3][0].size() != 0)
      fail("EMPTY_BIN of channel 3 bin 0 was not applied");

    // Stall the stream with channel 0 alone, so the completion of a channel 3 command reaches
    // the head of its result FIFO and waits there. The command still runs until it is popped.
    ready_percent = 0;
    for (int k = 0; k < 12; k++)
      offer(tone_sample(0, k % 4, 60 + k));
    empty_bin(3, 2, 1'b0);
    core_cycles(300);
    read_status();
    if (!status_word[12])
      fail("STATUS[12] clear while the completion of an EMPTY_BIN waits behind another channel");
    empty_bin(3, 3, 1'b1);
    ready_percent = 100;
    confirm_empty();
    offer(tone_sample(3, 2, 80));
    drain();
    if (pending_empty[3][2].size() != 0)
      fail("EMPTY_BIN of channel 3 bin 2 was not applied");
  endtask

  task automatic run_ring();
    logic [7:0] status;
    bring_up();
    ring_registers();
    ring_frames();
    ring_settings();
    ring_reset_bytes();
    ring_reset_request();
    ring_empty_bin();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "stalls": run_stalls();
      "resets": run_resets();
      "reset_sweep": run_reset_sweep();
      "banks": run_banks();
      "gating": run_gating();
      "ring": run_ring();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
