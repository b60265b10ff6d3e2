// PAE bench environment

package pae_tb_env_pkg;
  import pae_tb_pkg::*;

  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CAPS = 12'h004;
  localparam logic [11:0] A_CTRL = 12'h008;
  localparam logic [11:0] A_STATUS = 12'h00C;
  localparam logic [11:0] A_MBIST = 12'h010;
  localparam logic [11:0] A_FAILS = 12'h014;
  localparam logic [11:0] A_CYCLES = 12'h018;
  localparam logic [11:0] A_DISCARDS = 12'h01C;
  localparam logic [11:0] A_FLAGS = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h5041_4531;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0100;

  // Time a crossing may still take after the fabric reports it done
  localparam realtime SETTLE_NS = 500.0;
  // Cycles from an accepted ping start to the partition loading its set
  localparam int TAKE_CYCLES = 20;
  // Cycles from the last sample an arm or a skip depends on until the partitions act on it. A
  // last sample inside this span leaves open which ping it ends, so the bench refuses it
  localparam int ARM_CYCLES = 16;
  // Cycles after the first rise of win_held within which a rise counts as the same ping boundary
  localparam int SKIP_CYCLES = 64;
  // Cycles either side of SKIP_CYCLES where the bench cannot tell the two cases apart
  localparam int SKIP_MARGIN = 2;
  // Beats a dump may still hold in its result buffer when the streams reopen
  localparam int INFLIGHT_BEATS = 64;
  // MBIST operation cycles: four March C- passes and two cross-port passes
  localparam int MBIST_OPS = 4 * 10 * 512 + 2 * 512;
  // Cycles of the bank clear
  localparam int CLEAR_CYCLES = 512;
  // Samples of each long ping at scale 0
  localparam int POWER_PING_SAMPLES = 12288;
  // Range step of 3/64 cell, so that the fraction takes every value
  localparam logic [31:0] FINE_STEP = 32'h0000_0C00;
  // Cycles by which a last sample is offered ahead of the measured disable latency, which puts
  // the disable in the partition's Drain
  localparam int DRAIN_LEAD = 9;
  // Samples of each ping in the disable cases, long enough for the alignment skip
  localparam int HOLD_PING_SAMPLES = 160;
  // Samples of each ping of the peak window, whose four pings run back to back
  localparam int PEAK_PING_SAMPLES = 1280;
  // Cycles the peak span must last with every pair accepting a sample
  localparam int PEAK_CYCLES = 4000;
  // Cycles of full accepts before the span opens, so that the samples in flight reach the macros
  localparam int PEAK_LEAD = 32;

  function automatic logic [11:0] pair_reg(int p, int offset);
    return 12'(12'h100 + 12'h20 * p + offset);
  endfunction

  typedef struct {
    logic [47:0] data;
    bit          first;
    bit          last;
    int          ping;
    int          idle;
  } drive_item_t;

  typedef enum int {S_OFF, S_DROP, S_SYNC, S_HELD, S_WAIT, S_PING} stream_state_t;

  typedef struct {
    int      id;
    bit      clear;
    coef_t   set;
    logic [3:0] mask;
    realtime lo;
    realtime hi;
    bit      race;
    bit      resolved;
    bit      early;
    bit      lossy;
  } coef_event_t;

  typedef struct {
    realtime lo;
    realtime hi;
    int      pings;
    int      scale;
  } ctrl_event_t;

  // AHB-Lite master
  class pae_ahb_master;
    virtual pae_tb_if v;
    ahb_seq  pending [$];
    ahb_seq  current;
    int      issued = 0;
    int      finished = 0;
    int      addr_index = -1;
    int      data_index = -1;
    int      data_cycles = 0;
    bit      advance = 0;
    bit      checks_on = 0;
    int      reset_cycles = 0;
    longint  cycle = 0;
    longint  release_cycle = -1;
    int      transfers = 0;
    int      errors = 0;
    bit      trace = 0;
    ahb_drive_t pins;

    function new(virtual pae_tb_if bus);
      v = bus;
      trace = $test$plusargs("ahb_trace");
      current = null;
      pins = '{hresetn: 1'b0, hsel: 1'b0, haddr: '0, htrans: 2'b00, hwrite: 1'b0, hsize: 3'd2,
               hburst: 3'd0, hprot: 4'b0011, hmastlock: 1'b0, hwdata: '0};
    endfunction

    // Hand the staged inputs to the interface
    function void drive();
      v.ahb_next = pins;
      -> v.ahb_apply;
    endfunction

    // Drive the address phase of transfer i, or an idle cycle
    function void put_address(int i);
      if (current == null || i < 0 || i >= current.x.size()) begin
        pins.hsel = 1'b0;
        pins.htrans = 2'b00;
        pins.hwrite = 1'b0;
        pins.haddr = '0;
        return;
      end
      pins.hsel = current.x[i].sel;
      pins.htrans = current.x[i].idle ? 2'b00 : 2'b10;
      pins.hwrite = current.x[i].write;
      pins.haddr = current.x[i].addr;
      pins.hsize = current.x[i].size;
      pins.hburst = 3'($urandom_range(0, 1));
      pins.hprot = 4'($urandom);
    endfunction

    // Close every transfer of the current sequence that has not ended
    function void abort_current();
      if (current == null) return;
      for (int i = (data_index >= 0 ? data_index : addr_index); i < current.x.size(); i++)
        if (i >= 0) current.x[i].aborted = 1;
      current = null;
      addr_index = -1;
      data_index = -1;
      finished++;
    endfunction

    // Sample the response and stage the next cycle at every falling edge
    task engine();
      forever begin
        @(negedge v.hclk);
        step();
        drive();
      end
    endtask

    function void step();
      bit ready, resp, ends, up;
      cycle++;
      up = (pins.hresetn === 1'b1);

      // Hold the fabric reset while requested
      if (reset_cycles > 0) begin
        pins.hresetn = 1'b0;
        abort_current();
        put_address(-1);
        advance = 0;
        reset_cycles--;
        up = 0;
        if (reset_cycles == 0) begin
          pins.hresetn = 1'b1;
          release_cycle = cycle;
          checks_on = 1;
          up = 1;
        end
      end
      if (!up) return;

      // Move the pipeline on if the last edge ended the data phase
      if (current != null && advance) begin
        data_index = addr_index;
        data_cycles = 0;
        if (addr_index >= 0) addr_index++;
        if (addr_index >= current.x.size()) addr_index = -1;
        put_address(addr_index);
        if (data_index >= 0 && current.x[data_index].write) pins.hwdata = current.x[data_index].wdata;
      end else if (current != null && data_index >= 0) begin
        data_cycles++;
      end

      // Start the next sequence on an idle bus
      if (current == null && pending.size() > 0) begin
        current = pending.pop_front();
        addr_index = (current.x.size() > 0) ? 0 : -1;
        data_index = -1;
        put_address(addr_index);
      end

      ready = v.hreadyout;
      resp = v.hresp;
      ends = 0;

      // Check the response of the transfer in its data phase
      if (current != null && data_index >= 0) begin
        if (!resp) begin
          if (!ready && checks_on)
            bench_fail($sformatf("AHB-Lite wait state on an OKAY transfer to 0x%03h",
                                 current.x[data_index].addr));
          ends = 1;
          current.x[data_index].error = 0;
          current.x[data_index].rdata = v.hrdata;
        end else if (data_cycles == 0) begin
          if (ready && checks_on)
            bench_fail($sformatf("AHB-Lite ERROR to 0x%03h lasted one cycle",
                                 current.x[data_index].addr));
        end else begin
          if (!ready && checks_on)
            bench_fail($sformatf("AHB-Lite ERROR to 0x%03h lasted more than two cycles",
                                 current.x[data_index].addr));
          ends = 1;
          current.x[data_index].error = 1;
          current.x[data_index].rdata = '0;
          errors++;
        end
        if (ends) begin
          current.x[data_index].t_end = $realtime + 10.0;
          transfers++;
          if (trace)
            $display("[%0.1f ns] AHB %s 0x%03h size %0d: %s %08h", $realtime,
                     current.x[data_index].idle ? "idle " : current.x[data_index].write ? "write" : "read ",
                     current.x[data_index].addr, current.x[data_index].size,
                     current.x[data_index].error ? "ERROR" : "OKAY ",
                     current.x[data_index].write ? current.x[data_index].wdata : current.x[data_index].rdata);
        end
      end else if (checks_on && (ready !== 1'b1 || resp !== 1'b0)) begin
        bench_fail($sformatf("AHB-Lite response (ready %0d, resp %0d) with no transfer in its data phase",
                             ready, resp));
      end
      advance = ready;

      // Finish the sequence when its last data phase ends
      if (current != null && ends && addr_index < 0) begin
        current = null;
        data_index = -1;
        advance = 0;
        finished++;
      end
    endfunction

    // Run a sequence of back-to-back transfers
    task run(ahb_seq s);
      await(start(s));
    endtask

    // Queue a sequence and return at once
    function int start(ahb_seq s);
      pending.push_back(s);
      issued++;
      return issued;
    endfunction

    task await(int ticket);
      while (finished < ticket) @(negedge v.hclk);
    endtask

    // Assert the fabric reset for some cycles; the sequence in flight is lost
    task fabric_reset(int cycles);
      reset_cycles = cycles + 1;
      while (reset_cycles != 0) @(negedge v.hclk);
    endtask
  endclass

  // Stimulus, scoreboard and runs
  class pae_env;
    virtual pae_tb_if v;
    pae_ahb_master    ahb;
    real              period_ns;
    real              hclk_phase_ns;
    string            test_name;
    longint           cyc = 0;
    bit               smp_valid [PAIRS];
    bit               smp_first [PAIRS];
    bit               smp_last [PAIRS];
    logic [47:0]      smp_data [PAIRS];
    bit               res_ready = 1;
    bit               port_trace = 0;
    bit               coef_trace = 0;

    function new(virtual pae_tb_if bus, real period, real phase, string name);
      v = bus;
      period_ns = period;
      hclk_phase_ns = phase;
      test_name = name;
      ahb = new(bus);
      port_trace = $test$plusargs("port_trace");
      coef_trace = $test$plusargs("coef_trace");
      for (int p = 0; p < PAIRS; p++) begin
        smp_valid[p] = 1'b0;
        smp_first[p] = 1'b0;
        smp_last[p] = 1'b0;
        smp_data[p] = '0;
        smp_ready_q[p] = 0;
        idle_left[p] = 0;
        gate_ping[p] = 1 << 30;
        gate_release[p] = 0;
        follow[p] = -1;
        hold_last[p] = -1;
        skew_cycles[p] = 0;
        gap_pct[p] = 0;
        withdraw_pct[p] = 0;
        stream_state[p] = S_OFF;
        current_window[p] = null;
        blocked[p] = 0;
        block_cycle[p] = -10;
        spare[p] = 0;
        rose[p] = 0;
        rise_cyc[p] = -1;
        skip_cyc[p] = -1;
        held_ping[p] = -1;
        window_start[p] = -1;
        sync_open[p] = 0;
        sync_stalls[p] = 0;
        last_seen[p] = -1;
        end_seen[p] = -1;
        open_take[p] = null;
        discards[p] = 0;
        dropped[p] = 0;
        hold[p] = '0;
        hold_valid[p] = 0;
        flags_unknown[p] = 0;
        next_set[p] = '0;
        last_match[p] = 0;
        candidates[p] = 0;
        branch[p].push_back('{current: '0, pending_valid: 0, pending: '0, taken: 0, underrun: 0, overrun: 0, seqerr: 0});
      end
    endfunction

    // Stream drivers

    drive_item_t drive_queue [PAIRS][$];
    int        idle_left [PAIRS];
    int        gate_ping [PAIRS];
    longint    gate_release [PAIRS];
    int        follow [PAIRS];
    int        hold_last [PAIRS];
    int        skew_cycles [PAIRS];
    int        gap_pct [PAIRS];
    int        withdraw_pct [PAIRS];
    bit        pace = 0;
    int        pace_waits = 0;
    int        coef_ready_ping = 0;
    longint    first_cycle [PAIRS][int];
    int        next_ping = 0;

    // Result stream
    int        ready_mode = 0;
    int        ready_low_pct = 0;
    int        ready_hold = 0;
    int        ready_stretch = 0;

    // Sampled port values of the previous half cycle
    bit           smp_ready_q [PAIRS];
    bit           res_valid_q = 0;
    bit           res_last_q = 0;
    logic [127:0] res_data_q = '0;
    bit           res_ready_q = 0;
    bit           checks_on = 0;
    longint       core_release_cyc = -1000000;
    bit           core_reset_pending = 0;
    bit           joint_watch = 0;
    logic [3:0]   joint_first = 0;
    logic [3:0]   joint_seen = 0;
    longint       joint_cyc = 0;
    bit           beats_barred = 0;
    realtime      ctrl_end = -1.0;
    realtime      ready_fall = -1.0;

    // Scoreboard state
    stream_state_t stream_state [PAIRS];
    pae_window   current_window [PAIRS];
    pae_window   closed_windows [PAIRS][$];
    bit          blocked [PAIRS];
    longint      block_cycle [PAIRS];
    bit          spare [PAIRS];
    pae_segment  open_take [PAIRS];
    int          discards [PAIRS];
    int          dropped [PAIRS];

    // Sync rounds of the top, each timed from its first rise of win_held
    bit          sync_on = 0;
    int          sync_round = 1;
    longint      round_first = -1;
    longint      expired_first = -1;
    longint      arm_cyc = -1;
    int          arm_opening = -1;
    bit          rose [PAIRS];
    longint      rise_cyc [PAIRS];
    longint      skip_cyc [PAIRS];
    int          held_ping [PAIRS];
    int          window_start [PAIRS];
    bit          sync_open [PAIRS];
    int          sync_stalls [PAIRS];

    // First windows after a stop, as the ports show them
    bit          first_watch = 0;
    int          watch_pings = 1;
    string       watch_what = "";
    int          last_seen [PAIRS];
    int          end_seen [PAIRS];
    longint      resume_cyc = -1;
    longint      last_take_cyc = -1;

    // Coefficient histories
    coef_state_t branch [PAIRS][$];
    coef_event_t pending_events [PAIRS][$];
    pae_segment  untaken [PAIRS][$];
    coef_t       hold [PAIRS];
    bit          hold_valid [PAIRS];
    bit          flags_unknown [PAIRS];
    int          event_id = 0;
    realtime     ping_take_hi [PAIRS][int];
    coef_t       plan [PAIRS][int];
    coef_t       next_set [PAIRS];

    // Configuration history
    logic [31:0] fabric_ctrl = CTRL_RESET;
    int          base_pings = 1;
    int          base_scale = 0;
    ctrl_event_t ctrl_events [$];
    realtime     open_lo [$];
    realtime     open_hi [$];
    bit          open_known [$];
    int          open_pings [$];
    int          open_scale [$];

    // Dump checking
    bit          dump_on = 0;
    int          dump_beat = 0;
    int          dump_opening = -1;
    pae_window   dump_win [PAIRS];
    pae_result   candidate [PAIRS][2];
    pae_bank     first_bank [PAIRS];
    int          candidates [PAIRS];
    bit          alive [PAIRS][2];
    int          last_match [PAIRS];
    int          dumps_done = 0;
    longint      beats_taken = 0;
    longint      dump_first_cyc;
    longint      dump_prev_cyc;
    bit          dump_rr_high = 0;
    int          dump_cycles_first = -1;
    logic [127:0] beat_log [$];
    int          window_pings_log [$];
    int          window_scale_log [$];
    int          input_stalls = 0;
    realtime     accum_start = -1.0;
    realtime     accum_end = -1.0;

    // Peak span, the cycles in which all four pairs accept a sample of the peak pings
    int          peak_first_ping = 0;
    int          peak_last_ping = -1;
    longint      peak_first_cyc = -1;
    longint      peak_last_cyc = -2;
    longint      peak_full_cycles = 0;
    longint      peak_run_first = -1;
    longint      peak_run_last = -1;
    realtime     peak_run_time = -1.0;
    realtime     peak_first_time = -1.0;
    realtime     peak_last_time = -1.0;
    int          peak_pairs = 0;

    // Register model
    int          atan_units = 0;
    int          cadence = 2;

    function realtime now_edge();
      return $realtime - period_ns / 2.0;
    endfunction

    function string set_text(coef_t s);
      return $sformatf("R0 %08h DR %08h P0 %08h DP %08h DDP %08h", s.r0, s.dr, s.p0, s.dp, s.ddp);
    endfunction

    // Configuration model

    function int ctrl_pings(logic [31:0] v);
      return (v[12:8] == 0) ? 1 : (v[12:8] > 16) ? 16 : int'(v[12:8]);
    endfunction

    function int new_opening(realtime lo);
      open_lo.push_back(lo);
      open_hi.push_back(-1.0);
      open_known.push_back(0);
      open_pings.push_back(0);
      open_scale.push_back(0);
      return open_lo.size() - 1;
    endfunction

    // Decide the length and scale a window opening took
    function void resolve_opening(int o, realtime now);
      realtime hi;
      int pings, scale;
      if (open_known[o]) return;
      hi = (open_hi[o] < 0) ? now : open_hi[o];
      pings = base_pings;
      scale = base_scale;
      foreach (ctrl_events[i]) begin
        if (ctrl_events[i].hi >= 0 && ctrl_events[i].hi < open_lo[o]) begin
          pings = ctrl_events[i].pings;
          scale = ctrl_events[i].scale;
        end else if (ctrl_events[i].lo > hi) begin
          continue;
        end else begin
          bench_fail($sformatf("bench timing: a CTRL write (%0.1f to %0.1f ns) overlaps a window opening (%0.1f to %0.1f ns)",
                               ctrl_events[i].lo, ctrl_events[i].hi, open_lo[o], hi));
          return;
        end
      end
      open_pings[o] = pings;
      open_scale[o] = scale;
      open_known[o] = 1;
    endfunction

    function void window_config(pae_window w, realtime now);
      if (w.config_known) return;
      if (w.opening < 0) begin
        bench_fail("bench: a window needs its configuration before it has opened");
        return;
      end
      resolve_opening(w.opening, now);
      w.pings = open_pings[w.opening];
      w.scale = open_scale[w.opening];
      w.config_known = 1;
    endfunction

    // Coefficient model

    function void apply_event(int p, coef_event_t e);
      coef_state_t keep [$];
      if (coef_trace)
        $display("[%0.1f ns] model pair %0d: event %0d %s %s (%0.1f to %0.1f ns)", $realtime, p, e.id,
                 e.clear ? "clear" : "load", e.clear ? $sformatf("%04b", e.mask) : set_text(e.set),
                 e.lo, e.hi);
      foreach (branch[p][b]) begin
        coef_state_t s = branch[p][b];
        if (e.lossy) keep.push_back(s);
        if (e.clear) begin
          if (e.mask[0]) s.taken = 0;
          if (e.mask[1]) s.underrun = 0;
          if (e.mask[2]) s.overrun = 0;
          if (e.mask[3]) s.seqerr = 0;
        end else begin
          if (s.pending_valid) s.overrun = 1;
          s.pending = e.set;
          s.pending_valid = 1;
        end
        branch[p][b] = s;
      end
      foreach (keep[i]) branch[p].push_back(keep[i]);
      merge_branches(p);
      if (branch[p].size() > 2)
        bench_fail($sformatf("bench: pair %0d has more than two open coefficient histories", p));
    endfunction

    function bit same_state(coef_state_t a, coef_state_t b);
      return a.current == b.current && a.pending_valid == b.pending_valid && (!a.pending_valid || a.pending == b.pending);
    endfunction

    function void merge_branches(int p);
      if (branch[p].size() == 2 && same_state(branch[p][0], branch[p][1])) begin
        if (branch[p][0].taken != branch[p][1].taken || branch[p][0].underrun != branch[p][1].underrun ||
            branch[p][0].overrun != branch[p][1].overrun)
          flags_unknown[p] = 1;
        void'(branch[p].pop_back());
      end
    endfunction

    function void take_set(int p, pae_segment s);
      s.set_count = branch[p].size();
      foreach (branch[p][b]) begin
        if (s.seqerr) branch[p][b].seqerr = 1;
        if (branch[p][b].pending_valid) begin
          branch[p][b].current = branch[p][b].pending;
          branch[p][b].pending_valid = 0;
          branch[p][b].taken = 1;
        end else begin
          branch[p][b].underrun = 1;
        end
        s.set[b] = branch[p][b].current;
      end
      if (s.set_count == 1) s.set[1] = s.set[0];
      s.taken_state = 1;
      if (coef_trace)
        $display("[%0.1f ns] model pair %0d: ping %0d (%0.1f to %0.1f ns) takes %s", $realtime, p,
                 s.ping, s.take_lo, s.take_hi, set_text(s.set[0]));
      if (plan[p].exists(s.ping)) begin
        coef_t want = plan[p][s.ping];
        if (s.set[0] != want || s.set[1] != want)
          bench_fail($sformatf("bench timing: pair %0d ping %0d takes %s, not its planned set %s",
                               p, s.ping, set_text(s.set[0]), set_text(want)));
      end
      merge_branches(p);
    endfunction

    // Apply commits and ping starts in the order the partition saw them
    function void coef_progress(int p, realtime now);
      for (int guard = 0; guard < 100000; guard++) begin
        bit have_e, have_s;
        coef_event_t e;
        pae_segment s;
        have_e = pending_events[p].size() > 0;
        have_s = untaken[p].size() > 0;
        if (have_e) e = pending_events[p][0];
        if (have_s) s = untaken[p][0];
        if (have_e && e.hi >= 0 && e.hi < now && (!have_s || e.hi < s.take_lo)) begin
          apply_event(p, e);
          void'(pending_events[p].pop_front());
          continue;
        end
        if (have_e && have_s && e.race && e.resolved && e.early && e.lo <= s.take_hi) begin
          apply_event(p, e);
          void'(pending_events[p].pop_front());
          continue;
        end
        if (!have_s || s.take_hi < 0 || s.take_hi >= now) break;
        if (have_e && e.lo <= s.take_hi) begin
          if (e.race && e.resolved && !e.early) begin
            take_set(p, s);
            void'(untaken[p].pop_front());
            pending_events[p][0].race = 0;
            pending_events[p][0].lo = s.take_hi + 0.001;
            if (pending_events[p][0].hi >= 0 && pending_events[p][0].hi < pending_events[p][0].lo) pending_events[p][0].hi = pending_events[p][0].lo;
            continue;
          end
          if (e.race || e.hi < 0) break;
          bench_fail($sformatf("bench timing: a commit to pair %0d (%0.1f to %0.1f ns) overlaps the start of ping %0d (%0.1f to %0.1f ns)",
                               p, e.lo, e.hi, s.ping, s.take_lo, s.take_hi));
          return;
        end
        take_set(p, s);
        void'(untaken[p].pop_front());
      end
    endfunction

    function int add_event(int p, bit clear, coef_t set, logic [3:0] mask, bit race);
      coef_event_t e;
      event_id++;
      e = '{id: event_id, clear: clear, set: set, mask: mask, lo: 0.0, hi: -1.0,
            race: race, resolved: 0, early: 0, lossy: 0};
      e.lo = $realtime;
      pending_events[p].push_back(e);
      return event_id;
    endfunction

    function void settle_event(int p, int id, realtime hi);
      foreach (pending_events[p][i]) if (pending_events[p][i].id == id) pending_events[p][i].hi = hi;
    endfunction

    function void make_lossy(int p, int id, realtime hi);
      foreach (pending_events[p][i]) if (pending_events[p][i].id == id) begin
        pending_events[p][i].lossy = 1;
        pending_events[p][i].hi = hi;
      end
    endfunction

    function void resolve_race(int p, bit early);
      foreach (pending_events[p][i]) if (pending_events[p][i].race && !pending_events[p][i].resolved) begin
        pending_events[p][i].resolved = 1;
        pending_events[p][i].early = early;
        return;
      end
      bench_fail($sformatf("bench: no open race on pair %0d", p));
    endfunction

    // Tell the flags the model expects now, or -1 when they are open
    function int model_flags(int p);
      coef_progress(p, $realtime);
      foreach (untaken[p][i]) if (untaken[p][i].take_lo < $realtime) return -2;
      foreach (pending_events[p][i]) if (pending_events[p][i].lo < $realtime) return -2;
      if (flags_unknown[p]) return -1;
      if (branch[p].size() == 2 &&
          (branch[p][0].taken != branch[p][1].taken || branch[p][0].underrun != branch[p][1].underrun ||
           branch[p][0].overrun != branch[p][1].overrun || branch[p][0].seqerr != branch[p][1].seqerr))
        return -1;
      return {branch[p][0].seqerr, branch[p][0].overrun, branch[p][0].underrun, branch[p][0].taken};
    endfunction

    function void prune_branch(int p, int keep);
      if (branch[p].size() == 2) begin
        coef_state_t s = branch[p][keep];
        branch[p].delete();
        branch[p].push_back(s);
      end
    endfunction

    // Stream sequencing model

    function void block_stream(int p, longint at);
      blocked[p] = 1;
      block_cycle[p] = at;
      spare[p] = 1;
    endfunction

    function void start_window(int p, int opening);
      current_window[p] = new();
      current_window[p].opening = opening;
    endfunction

    function void count_discard(int p);
      if (discards[p] < 255) discards[p]++;
    endfunction

    // Close the take window of buffered ping starts once their window opens
    function void open_buffered(realtime hi);
      for (int p = 0; p < PAIRS; p++)
        if (open_take[p] != null) begin
          open_take[p].take_hi = hi;
          ping_take_hi[p][open_take[p].ping] = hi;
          open_take[p] = null;
        end
    endfunction

    // Start the sync rounds again at an enable or a core release
    function void sync_restart(bit on);
      sync_on = on;
      sync_round = 1;
      round_first = -1;
      expired_first = -1;
      arm_cyc = -1;
      arm_opening = -1;
      for (int p = 0; p < PAIRS; p++) begin
        rose[p] = 0;
        skip_cyc[p] = -1;
        window_start[p] = -1;
        sync_open[p] = 0;
      end
    endfunction

    function string rise_text();
      string text = "";
      for (int p = 0; p < PAIRS; p++)
        if (rose[p]) text = {text, $sformatf(" %0d (ping %0d, +%0d)", p, held_ping[p], rise_cyc[p] - round_first)};
      return text;
    endfunction

    // Skip the pairs that rose once the first round runs out without the others
    function void expire_round();
      string text;
      if (!sync_on || arm_cyc >= 0 || sync_round != 1 || round_first < 0) return;
      if (cyc < round_first + SKIP_CYCLES) return;
      text = rise_text();
      for (int p = 0; p < PAIRS; p++) if (rose[p]) begin
        rose[p] = 0;
        skip_cyc[p] = cyc;
      end
      expired_first = round_first;
      round_first = -1;
      sync_round = 2;
      $display("[%0.1f ns] sync: pairs%s held alone for %0d cycles, skipped to the next boundary", $realtime,
               text, SKIP_CYCLES);
    endfunction

    // Follow a last sample taken in Sync or Held: a rise of win_held, or the ping under way at the arm
    function void sync_last(int p, int ping);
      longint apart;
      if (!sync_on) return;

      // After the arm the next last sample opens the window
      if (arm_cyc >= 0) begin
        if (cyc <= arm_cyc) return;
        if (cyc <= arm_cyc + ARM_CYCLES) begin
          bench_fail($sformatf("bench timing: pair %0d ended ping %0d %0d cycles after the arm, too close to tell which ping opens its window",
                               p, ping, cyc - arm_cyc));
          return;
        end
        stream_state[p] = S_WAIT;
        start_window(p, arm_opening);
        return;
      end

      // A held pair lets last samples pass until its skip has arrived
      if (stream_state[p] == S_HELD) begin
        if (skip_cyc[p] < 0 || cyc <= skip_cyc[p]) return;
        if (cyc <= skip_cyc[p] + ARM_CYCLES) begin
          bench_fail($sformatf("bench timing: pair %0d ended ping %0d %0d cycles after its skip, too close to tell whether it holds again",
                               p, ping, cyc - skip_cyc[p]));
          return;
        end
        skip_cyc[p] = -1;
      end

      // Time the rise from the first one of the round
      stream_state[p] = S_HELD;
      rose[p] = 1;
      rise_cyc[p] = cyc;
      held_ping[p] = ping;
      if (round_first < 0) round_first = cyc;
      apart = cyc - round_first;
      if (apart >= SKIP_CYCLES - SKIP_MARGIN && apart <= SKIP_CYCLES + SKIP_MARGIN)
        bench_fail($sformatf("bench timing: pair %0d held %0d cycles after the first hold, too close to %0d",
                             p, apart, SKIP_CYCLES));
      if (expired_first >= 0 && cyc - expired_first >= SKIP_CYCLES - SKIP_MARGIN &&
          cyc - expired_first <= SKIP_CYCLES + SKIP_MARGIN)
        bench_fail($sformatf("bench timing: pair %0d held %0d cycles after the first hold of the first round, too close to %0d",
                             p, cyc - expired_first, SKIP_CYCLES));
      if (rose[0] && rose[1] && rose[2] && rose[3]) arm_all();
    endfunction

    // Arm all four at the last rise; the window configuration is taken here
    function void arm_all();
      string note = "";
      for (int p = 0; p < PAIRS; p++)
        if (rise_cyc[p] - round_first >= SKIP_CYCLES) note = " after the second count ran out, so they may start on different pings";
      arm_cyc = cyc;
      arm_opening = new_opening(now_edge());
      open_hi[arm_opening] = now_edge() + ARM_CYCLES * period_ns;
      $display("[%0.1f ns] sync: pairs%s held, all four armed%s", $realtime, rise_text(), note);
    endfunction

    // Close a window after its last ping and hold the stream until the next window opens
    function void close_window(int p, pae_window w, realtime t);
      w.closed = 1;
      w.active = 0;
      w.last_time = t;
      if (w.stalls != 0)
        bench_fail($sformatf("pair %0d: smp%0d_ready was low for %0d cycles with a sample on offer inside a window",
                             p, p, w.stalls));
      closed_windows[p].push_back(w);
      block_stream(p, cyc);
      start_window(p, -1);
      if (closed_windows[0].size() > 0 && closed_windows[1].size() > 0 && closed_windows[2].size() > 0 &&
          closed_windows[3].size() > 0) begin
        beats_barred = 0;
        if (!dump_on) dump_rr_high = 1;
      end
    endfunction

    // Count the pings of a window that ended a ping before it opened; tell whether it closed
    function bit settle_unopened(int p, realtime t);
      pae_window w = current_window[p];
      if (w == null) return 0;
      if (!w.unopened_last || w.opening < 0) return 0;
      w.unopened_last = 0;
      window_config(w, t);
      if (w.counted.size() < w.pings) return 0;

      // Bound the take of its buffered ping start before the next one can be buffered
      if (open_take[p] != null) begin
        open_take[p].take_hi = t + TAKE_CYCLES * period_ns;
        ping_take_hi[p][open_take[p].ping] = open_take[p].take_hi;
        open_take[p] = null;
      end
      close_window(p, w, t);
      spare[p] = 0;
      return 1;
    endfunction

    function void accept_sample(int p, logic [47:0] data, bit first, bit last, int ping);
      realtime t = now_edge();
      bit buffered = 0;
      pae_window w;
      if (stream_state[p] == S_OFF) begin
        bench_fail($sformatf("pair %0d took a sample (ping %0d) while its stream must be stopped (smp%0d_ready should be low)",
                             p, ping, p));
        return;
      end
      if (stream_state[p] == S_DROP) begin
        dropped[p]++;
        return;
      end

      // Tell the one sample the input buffer may hold
      if (spare[p] && cyc == block_cycle[p] + 1) buffered = 1;
      spare[p] = 0;
      if (blocked[p] && !buffered) begin
        if (dump_on && dump_beat >= CELLS - INFLIGHT_BEATS) begin
          blocked[p] = 0;

          // A window whose buffered ping already ended closes as it opens, so this sample is the next one's
          if (settle_unopened(p, t)) buffered = 1;
        end else begin
          string when = "between the end of its window and the next window";
          if (dump_on) when = $sformatf("during a dump at beat %0d", dump_beat);
          bench_fail($sformatf("pair %0d took a sample (ping %0d) %s (smp%0d_ready should be low)", p, ping,
                               when, p));
          return;
        end
      end

      // The first sample after a buffered ping start bounds its take
      if (open_take[p] != null && !buffered) begin
        open_take[p].take_hi = t + TAKE_CYCLES * period_ns;
        ping_take_hi[p][open_take[p].ping] = open_take[p].take_hi;
        open_take[p] = null;
      end

      // Discard every sample in Sync and Held
      if (stream_state[p] == S_SYNC || stream_state[p] == S_HELD) begin
        count_discard(p);
        if (last) sync_last(p, ping);
        return;
      end

      w = current_window[p];
      if (stream_state[p] == S_WAIT && !first) begin
        count_discard(p);
        return;
      end

      // Open a ping segment at every ping start
      if (first) begin
        pae_segment s = new();
        s.ping = ping;
        s.seqerr = (stream_state[p] == S_PING);
        s.buffered = buffered;
        s.take_lo = t;
        if (w.segments.size() == 0 && w.opening == arm_opening && arm_opening >= 0) window_start[p] = ping;
        if (buffered) begin
          s.take_hi = -1.0;
          open_take[p] = s;
        end else begin
          s.take_hi = t + TAKE_CYCLES * period_ns;
          ping_take_hi[p][ping] = s.take_hi;
        end
        w.segments.push_back(s);
        untaken[p].push_back(s);
        stream_state[p] = S_PING;
      end
      w.segments[w.segments.size() - 1].data.push_back(data);
      w.samples++;
      if (!buffered && !w.active) begin
        w.active = 1;
        w.first_time = t;
      end

      // Count the ping at its last sample and close the window after the last ping
      if (last) begin
        w.counted.push_back(ping);
        stream_state[p] = S_WAIT;

        // A buffered ping can end before its window opens and learns its length
        if (w.opening < 0) begin
          w.unopened_last = 1;
        end else begin
          window_config(w, t);
          if (w.counted.size() >= w.pings) close_window(p, w, t);
        end
      end
    endfunction

    // Result checking

    function void start_dump();
      realtime t = now_edge();

      // No stream stalls between an enable or a reset and its first window
      for (int p = 0; p < PAIRS; p++)
        if (sync_stalls[p] != 0) begin
          bench_fail($sformatf("pair %0d: smp%0d_ready was low for %0d cycles with a sample on offer in Sync or Held",
                               p, p, sync_stalls[p]));
          return;
        end
      dump_opening = new_opening(t);
      for (int p = 0; p < PAIRS; p++) begin
        if (closed_windows[p].size() == 0) begin
          bench_fail($sformatf("a result beat came before pair %0d finished a window", p));
          return;
        end
        dump_win[p] = closed_windows[p].pop_front();
        if (current_window[p] != null && current_window[p].opening < 0) current_window[p].opening = dump_opening;
      end

      // Check that all four pairs average the same pings
      for (int p = 1; p < PAIRS; p++)
        if (dump_win[p].counted != dump_win[0].counted)
          bench_fail($sformatf("pairs average different pings: pair 0 pings %s, pair %0d pings %s",
                               ping_list(dump_win[0].counted), p, ping_list(dump_win[p].counted)));

      // Build the expected words of every candidate history
      for (int p = 0; p < PAIRS; p++) begin
        pae_window w = dump_win[p];

        // Every ping of a dumped window has loaded its set before the dump starts
        foreach (w.segments[i])
          if (w.segments[i].take_hi < 0 || w.segments[i].take_hi > t) begin
            w.segments[i].take_hi = t;
            ping_take_hi[p][w.segments[i].ping] = t;
            if (open_take[p] == w.segments[i]) open_take[p] = null;
          end
        coef_progress(p, $realtime);
        candidates[p] = 1;
        foreach (w.segments[i]) begin
          if (!w.segments[i].taken_state) begin
            bench_fail($sformatf("bench: the set of pair %0d ping %0d is still open at its dump",
                                 p, w.segments[i].ping));
            return;
          end
          if (w.segments[i].set_count == 2 && w.segments[i].set[0] != w.segments[i].set[1]) candidates[p] = 2;
        end
        for (int c = 0; c < candidates[p]; c++) begin
          pae_bank b = new();
          foreach (w.segments[i]) b.add_segment(w.segments[i], w.segments[i].set[c], w.scale);
          candidate[p][c] = new();
          candidate[p][c].from_bank(b);
          alive[p][c] = 1;
          if (c == 0) first_bank[p] = b;
        end
        if (candidates[p] == 1) alive[p][1] = 0;
      end
      if (dumps_done == 0) begin
        accum_start = dump_win[0].first_time;
        accum_end = dump_win[0].last_time;
        for (int p = 1; p < PAIRS; p++) begin
          if (dump_win[p].first_time < accum_start) accum_start = dump_win[p].first_time;
          if (dump_win[p].last_time > accum_end) accum_end = dump_win[p].last_time;
        end
      end
      window_pings_log.push_back(dump_win[0].pings);
      window_scale_log.push_back(dump_win[0].scale);
      dump_on = 1;
      dump_beat = 0;
      dump_first_cyc = cyc;
      dump_prev_cyc = cyc;
      $display("[%0.1f ns] dump %0d: pings %s, %0d pings of scale %0d, %0d/%0d/%0d/%0d samples",
               $realtime, dumps_done, ping_list(dump_win[0].counted), dump_win[0].pings, dump_win[0].scale,
               dump_win[0].samples, dump_win[1].samples, dump_win[2].samples, dump_win[3].samples);
    endfunction

    // Check at the ports that all four pairs start their first window after a stop on the model's ping
    function void check_first_windows();
      string seen_text = "";
      string model_text = "";
      bit same = 1;
      first_watch = 0;
      for (int p = 0; p < PAIRS; p++) begin
        int seen = end_seen[p] - watch_pings + 1;
        seen_text = {seen_text, $sformatf(" %0d", seen)};
        if (window_start[p] < 0) model_text = {model_text, " none"};
        else model_text = {model_text, $sformatf(" %0d", window_start[p])};
        if (end_seen[p] < 0 || seen != window_start[p] || window_start[p] != window_start[0]) same = 0;
      end
      $display("[%0.1f ns] first windows after %s: pairs 0 to 3 start on pings%s, the model on%s", $realtime,
               watch_what, seen_text, model_text);
      if (!same)
        bench_fail($sformatf("%s: pairs 0 to 3 start their first windows on pings%s, the model on%s",
                             watch_what, seen_text, model_text));
    endfunction

    function string ping_list(int q [$]);
      string text = "";
      foreach (q[i]) text = {text, (i == 0) ? "" : " ", $sformatf("%0d", q[i])};
      return text;
    endfunction

    function void check_beat(logic [127:0] data, bit last);
      if (beats_barred) begin
        bench_fail("a result beat came from partitions emptied after a disable that found only some pairs at their window end");
        return;
      end
      if (first_watch && !dump_on) check_first_windows();
      if (!dump_on) start_dump();
      if (!dump_on) return;
      beat_log.push_back(data);
      for (int p = 0; p < PAIRS; p++) begin
        logic [31:0] seen = data[32 * p +: 32];
        bit any = 0;
        for (int c = 0; c < candidates[p]; c++) begin
          if (alive[p][c] && candidate[p][c].word[dump_beat] != seen) alive[p][c] = 0;
          any |= alive[p][c];
        end
        if (!any) begin
          logic [63:0] bad = first_bank[p].cells[dump_beat];
          bench_fail($sformatf("dump %0d cell %0d pair %0d: expected %s%s, seen %s; cell re %0d im %0d pu %0d pl %0d w %0d",
                               dumps_done, dump_beat, p, describe_word(candidate[p][0].word[dump_beat]),
                               candidates[p] == 2 ? {" or ", describe_word(candidate[p][1].word[dump_beat])} : "",
                               describe_word(seen), sext(longint'(bad[15:0]), 16),
                               sext(longint'(bad[31:16]), 16), bad[43:32], bad[55:44], bad[63:56]));
          return;
        end
      end
      if (last != (dump_beat == CELLS - 1))
        bench_fail($sformatf("dump %0d cell %0d: res_last is %0d", dumps_done, dump_beat, last));

      // Check the dump cadence while res_ready stays high
      if (dump_rr_high && dump_beat > 0 && cyc - dump_prev_cyc != cadence)
        bench_fail($sformatf("dump %0d: beat %0d came %0d cycles after the one before with res_ready high, not %0d",
                             dumps_done, dump_beat, cyc - dump_prev_cyc, cadence));
      dump_prev_cyc = cyc;
      dump_beat++;

      // The next window cannot open before the buffer holds the last requests
      if (dump_beat == CELLS - INFLIGHT_BEATS) open_lo[dump_opening] = now_edge();
      if (dump_beat == CELLS) finish_dump();
    endfunction

    function void finish_dump();
      realtime t = now_edge();
      open_hi[dump_opening] = t;
      for (int p = 0; p < PAIRS; p++) begin
        last_match[p] = {alive[p][1], alive[p][0]};
        if (candidates[p] == 2 && alive[p][0] != alive[p][1])
          prune_branch(p, alive[p][1] ? 1 : 0);
        if (stream_state[p] != S_OFF && closed_windows[p].size() == 0) blocked[p] = 0;
      end
      open_buffered(t + TAKE_CYCLES * period_ns);
      for (int p = 0; p < PAIRS; p++) void'(settle_unopened(p, t));
      if (dump_rr_high && dump_cycles_first < 0)
        dump_cycles_first = int'(cyc - dump_first_cyc) + cadence;
      dump_on = 0;
      dump_rr_high = 0;
      dumps_done++;
      $display("[%0.1f ns] dump %0d checked: 1024 beats in %0d cycles", $realtime, dumps_done - 1,
               cyc - dump_first_cyc + 1);
    endfunction

    // Model events driven by the tests

    function void model_core_reset();
      coef_state_t s;
      for (int p = 0; p < PAIRS; p++) begin
        stream_state[p] = S_OFF;
        current_window[p] = null;
        closed_windows[p].delete();
        blocked[p] = 0;
        spare[p] = 0;
        open_take[p] = null;
        discards[p] = 0;
        dropped[p] = 0;
        pending_events[p].delete();
        untaken[p].delete();
        branch[p].delete();
        s = '{current: '0, pending_valid: hold_valid[p], pending: hold[p], taken: 0, underrun: 0, overrun: 0,
              seqerr: 0};
        branch[p].push_back(s);
        flags_unknown[p] = 0;
      end
      sync_restart(0);
      if (dump_on) $display("[%0.1f ns] dump %0d lost to the core reset at beat %0d", $realtime, dumps_done, dump_beat);
      dump_on = 0;
      dump_rr_high = 0;
      ctrl_events.delete();
      base_pings = ctrl_pings(fabric_ctrl);
      base_scale = int'(fabric_ctrl[19:16]);
    endfunction

    function void model_core_release();
      core_release_cyc = cyc;
      sync_restart(fabric_ctrl[0]);
      joint_watch = fabric_ctrl[0];
      joint_first = 0;
      joint_seen = 0;
      if (fabric_ctrl[0])
        for (int p = 0; p < PAIRS; p++) stream_state[p] = S_SYNC;
    endfunction

    function void model_enable();
      sync_restart(1);
      joint_watch = 1;
      joint_first = 0;
      joint_seen = 0;
      for (int p = 0; p < PAIRS; p++) begin
        if (stream_state[p] != S_OFF)
          bench_fail($sformatf("bench: enable while pair %0d is not stopped", p));
        stream_state[p] = S_SYNC;
        blocked[p] = 0;
        current_window[p] = null;
      end
    endfunction

    function void model_disable();
      int closed = 0;
      for (int p = 0; p < PAIRS; p++) if (closed_windows[p].size() > 0) closed++;
      sync_restart(0);

      // Pairs past their window end are emptied without results when the others have not ended it
      if (closed != 0 && closed != PAIRS) begin
        string text = "";
        for (int p = 0; p < PAIRS; p++) if (closed_windows[p].size() > 0) begin
          text = {text, $sformatf(" %0d", p)};
          closed_windows[p].delete();
        end
        $display("[%0.1f ns] disable with pairs%s at their window end: no results until the next window", $realtime, text);
        beats_barred = 1;
        dump_rr_high = 0;
      end
      for (int p = 0; p < PAIRS; p++) begin
        if (open_take[p] != null) begin
          // A ping start waiting in the input buffer is dropped with the window or discarded
          dropped[p] += open_take[p].data.size();
          foreach (untaken[p][i]) if (untaken[p][i] == open_take[p]) untaken[p].delete(i);
          flags_unknown[p] = 1;
          open_take[p] = null;
        end
        current_window[p] = null;
        if (stream_state[p] != S_OFF) stream_state[p] = S_DROP;
      end
    endfunction

    function void model_disable_settled();
      for (int p = 0; p < PAIRS; p++) stream_state[p] = S_OFF;
    endfunction

    function void model_fabric_reset();
      fabric_ctrl = CTRL_RESET;
      for (int p = 0; p < PAIRS; p++) hold_valid[p] = 0;
    endfunction

    // Keep the longest run of cycles in which all four pairs accept a peak sample
    function void follow_peak(int pairs);
      if (pairs != PAIRS) return;
      if (peak_run_last != cyc - 1) begin
        peak_run_first = cyc;
        peak_run_time = now_edge();
      end
      peak_run_last = cyc;
      peak_full_cycles++;
      if (peak_run_last - peak_run_first > peak_last_cyc - peak_first_cyc) begin
        peak_first_cyc = peak_run_first;
        peak_first_time = peak_run_time;
      end
      if (peak_first_cyc == peak_run_first) begin
        peak_last_cyc = cyc;
        peak_last_time = now_edge();
      end
    endfunction

    // Per-cycle monitor and drivers

    function void tick();
      stream_drive_t stream;
      cyc++;

      // Check the streams are stopped during a core reset
      if (checks_on && v.rst_n !== 1'b1) begin
        for (int p = 0; p < PAIRS; p++)
          if (v.smp_ready[p] !== 1'b0) bench_fail($sformatf("smp%0d_ready is high during a core reset", p));
        if (v.res_valid !== 1'b0) bench_fail("res_valid is high during a core reset");
      end

      // Run out the first sync round before this cycle's samples
      expire_round();

      // Take accepted samples and count stalls inside windows
      peak_pairs = 0;
      for (int p = 0; p < PAIRS; p++) begin
        bit taken_now = smp_valid[p] && smp_ready_q[p];
        if (smp_valid[p] && !smp_ready_q[p] && current_window[p] != null && current_window[p].active &&
            stream_state[p] != S_DROP && stream_state[p] != S_OFF) begin
          current_window[p].stalls++;
          input_stalls++;
        end

        // Count stalls in Sync and Held once the stream has opened
        if (stream_state[p] == S_SYNC || stream_state[p] == S_HELD) begin
          if (smp_ready_q[p]) sync_open[p] = 1;
          else if (smp_valid[p] && sync_open[p]) sync_stalls[p]++;
        end

        // Count peak samples outside the block below, where Verilator 5.046 lost the count
        if (taken_now && drive_queue[p][0].ping >= peak_first_ping && drive_queue[p][0].ping <= peak_last_ping)
          peak_pairs++;
        if (taken_now) begin
          drive_item_t item = drive_queue[p][0];
          if (cyc - core_release_cyc < CLEAR_CYCLES)
            bench_fail($sformatf("pair %0d took a sample %0d cycles after the core reset was released",
                                 p, cyc - core_release_cyc));
          if (item.first) begin
            first_cycle[p][item.ping] = cyc;
          end
          if (resume_cyc < 0) resume_cyc = cyc;
          last_take_cyc = cyc;
          if (item.last) last_seen[p] = item.ping;
          accept_sample(p, item.data, item.first, item.last, item.ping);
          void'(drive_queue[p].pop_front());
        end
      end

      follow_peak(peak_pairs);

      // Take result beats and check they hold while stalled
      if (res_valid_q && res_ready_q) begin
        beats_taken++;
        check_beat(res_data_q, res_last_q);
      end
      if (checks_on && res_valid_q && !res_ready_q && v.rst_n === 1'b1 && !core_reset_pending) begin
        if (v.res_valid !== 1'b1) bench_fail("res_valid fell before its beat was taken");
        else if (v.res_data !== res_data_q || v.res_last !== res_last_q)
          bench_fail("res_data or res_last changed while res_ready was low");
      end
      if (dump_rr_high && !res_ready_q) dump_rr_high = 0;

      // Apply a core reset requested at the last rising edge
      if (core_reset_pending) begin
        core_reset_pending = 0;
        model_core_reset();
      end

      for (int p = 0; p < PAIRS; p++) drive_stream(p);
      drive_result_ready();

      if (port_trace)
        for (int p = 0; p < PAIRS; p++)
          if (smp_ready_q[p] != (v.smp_ready[p] === 1'b1))
            $display("[%0.1f ns] smp%0d_ready %0d, cycle %0d", $realtime, p, v.smp_ready[p], cyc);

      // All four partitions leave Clear or Idle in the same cycle
      if (joint_watch && checks_on && v.rst_n === 1'b1) begin
        logic [3:0] up;
        for (int p = 0; p < PAIRS; p++) up[p] = (v.smp_ready[p] === 1'b1);
        if (up != 0 && joint_first == 0) begin
          joint_first = up;
          joint_seen = up;
          joint_cyc = cyc;
        end
        if (joint_first != 0) joint_seen |= up;
        if (joint_seen == 4'hF || (joint_first != 0 && cyc - joint_cyc > 20000)) begin
          if (joint_first != 4'hF)
            bench_fail($sformatf("smp_ready rose for pairs %04b %0d cycles before the others (%04b by then) after an enable or reset: all four partitions must leave Clear or Idle in the same cycle",
                                 joint_first, cyc - joint_cyc, joint_seen));
          joint_watch = 0;
          joint_first = 0;
        end
      end

      // Keep the last ping each stream ended before its ready fell
      if (first_watch)
        for (int p = 0; p < PAIRS; p++)
          if (smp_ready_q[p] && v.smp_ready[p] !== 1'b1) end_seen[p] = last_seen[p];

      for (int p = 0; p < PAIRS; p++) smp_ready_q[p] = (v.smp_ready[p] === 1'b1);
      res_valid_q = (v.res_valid === 1'b1) && v.rst_n === 1'b1;
      res_last_q = (v.res_last === 1'b1);
      res_data_q = v.res_data;
      res_ready_q = res_ready;

      if (cyc % 64 == 0) for (int p = 0; p < PAIRS; p++) coef_progress(p, $realtime);

      // Stage the driven values for the ports
      for (int p = 0; p < PAIRS; p++) begin
        stream.smp_valid[p] = smp_valid[p];
        stream.smp_first[p] = smp_first[p];
        stream.smp_last[p] = smp_last[p];
        stream.smp_data[p] = smp_data[p];
      end
      stream.res_ready = res_ready;
      v.stream_next = stream;
      -> v.stream_apply;
    endfunction

    // Stage a core reset level for the interface
    function void set_core_reset(logic level);
      v.rst_n_next = level;
      -> v.reset_apply;
    endfunction

    // Stage a test mode level for the interface
    function void set_test_mode(logic level);
      v.test_mode_next = level;
      -> v.test_mode_apply;
    endfunction

    task tick_loop();
      forever begin
        @(negedge v.clk);
        tick();
      end
    endtask

    function bit gated(int p, int ping);
      return ping > gate_ping[p] || (ping == gate_ping[p] && cyc < gate_release[p]);
    endfunction

    function bit may_start(int p, int ping);
      int leader;
      if (gated(p, ping)) return 0;
      if (pace && ping > coef_ready_ping) begin
        pace_waits++;
        return 0;
      end
      leader = follow[p];
      if (leader >= 0) begin
        if (!first_cycle[leader].exists(ping)) return 0;
        if (cyc < first_cycle[leader][ping] + skew_cycles[p]) return 0;
      end
      return 1;
    endfunction

    function void drive_stream(int p);
      drive_item_t item;

      // Hold a presented sample until it is taken, withdrawing it now and then
      if (smp_valid[p] && !smp_ready_q[p]) begin
        if (withdraw_pct[p] > 0 && $urandom_range(0, 99) < withdraw_pct[p]) smp_valid[p] = 1'b0;

        // Take back a ping start on offer when a pause closes the gate in front of it
        if (smp_first[p] && gated(p, drive_queue[p][0].ping)) smp_valid[p] = 1'b0;
        return;
      end
      smp_valid[p] = 1'b0;
      if (drive_queue[p].size() == 0) return;
      item = drive_queue[p][0];

      if (item.idle > 0) begin
        if (idle_left[p] == 0) idle_left[p] = item.idle;
        idle_left[p]--;
        if (idle_left[p] == 0) void'(drive_queue[p].pop_front());
        return;
      end
      if (item.first && !may_start(p, item.ping)) return;
      if (item.last && item.ping == hold_last[p]) return;
      if (!item.first && gap_pct[p] > 0 && $urandom_range(0, 99) < gap_pct[p]) return;
      smp_valid[p] = 1'b1;
      smp_first[p] = item.first;
      smp_last[p] = item.last;
      smp_data[p] = item.data;
    endfunction

    function void drive_result_ready();
      if (ready_mode == 0) begin
        res_ready = 1'b1;
      end else if (ready_hold > 0) begin
        ready_hold--;
        res_ready = 1'b0;
      end else if (ready_mode == 2 && dump_on && dump_beat == 0 && ready_stretch > 0) begin
        ready_hold = ready_stretch;
        ready_stretch = 0;
        res_ready = 1'b0;
      end else if ($urandom_range(0, 999) < 4) begin
        ready_hold = $urandom_range(20, 300);
        res_ready = 1'b0;
      end else begin
        res_ready = ($urandom_range(0, 99) >= ready_low_pct);
      end
    endfunction

    // Sample generation

    function logic [11:0] clip12(real v);
      int i = int'(v);
      if (i > 2047) i = 2047;
      if (i < -2048) i = -2048;
      return 12'(i);
    endfunction

    // Make a ping of correlated upper and lower samples
    function void queue_ping(int p, int ping, int len, int amp, int junk = 0, int gap = 0,
                             bit no_last = 0);
      real theta, drift, li, lq, ui, uq, c, s, noise;
      drive_item_t item;
      theta = 6.283185307 * real'($urandom_range(0, 9999)) / 10000.0;
      drift = (real'($urandom_range(0, 2000)) - 1000.0) / 200000.0;
      noise = real'(amp) / 6.0;
      if (gap > 0) begin
        item = '{data: '0, first: 0, last: 0, ping: -1, idle: gap};
        drive_queue[p].push_back(item);
      end
      for (int j = 0; j < junk; j++) begin
        item = '{data: 48'($urandom) ^ {$urandom, 16'h0}, first: 0, last: 0, ping: -1, idle: 0};
        drive_queue[p].push_back(item);
      end
      for (int n = 0; n < len; n++) begin
        li = real'($urandom_range(0, 2 * amp)) - real'(amp);
        lq = real'($urandom_range(0, 2 * amp)) - real'(amp);
        c = $cos(theta + drift * n);
        s = $sin(theta + drift * n);
        ui = li * c - lq * s + noise * (real'($urandom_range(0, 1000)) / 500.0 - 1.0);
        uq = li * s + lq * c + noise * (real'($urandom_range(0, 1000)) / 500.0 - 1.0);
        item.data = {clip12(ui), clip12(uq), clip12(li), clip12(lq)};
        item.first = (n == 0);
        item.last = (n == len - 1) && !no_last;
        item.ping = ping;
        item.idle = 0;
        drive_queue[p].push_back(item);
      end
    endfunction

    function coef_t random_set(int dr_q16, int start_lo, int start_hi);
      coef_t s;
      int start = $urandom_range(0, start_hi - start_lo) + start_lo;
      s.r0 = 32'(start * 65536 + int'($urandom_range(0, 65535)));
      s.dr = 32'(dr_q16);
      s.p0 = $urandom;
      s.dp = $urandom;
      s.ddp = $urandom;
      return s;
    endfunction

    // Register access

    task rd(input logic [11:0] a, output logic [31:0] d);
      ahb_seq s = new();
      s.read(a);
      ahb.run(s);
      if (s.x[0].aborted) bench_fail($sformatf("bench: read of 0x%03h aborted", a));
      if (s.x[0].error) bench_fail($sformatf("read of 0x%03h got ERROR", a));
      d = s.x[0].rdata;
    endtask

    task wr(input logic [11:0] a, input logic [31:0] d);
      ahb_seq s = new();
      s.write(a, d);
      ahb.run(s);
      if (s.x[0].error) bench_fail($sformatf("write of %08h to 0x%03h got ERROR", d, a));
      if (a == A_CTRL) begin
        fabric_ctrl = store_ctrl(d);
        ctrl_end = s.x[0].t_end;
      end
    endtask

    function logic [31:0] store_ctrl(logic [31:0] d);
      logic [31:0] v = '0;
      v[0] = d[0];
      v[12:8] = 5'(ctrl_pings(d));
      v[19:16] = d[19:16];
      return v;
    endfunction

    task expect_error(input logic [11:0] a, input bit write, input logic [31:0] d,
                                input logic [2:0] size, input string why);
      ahb_seq s = new();
      if (write) s.write(a, d, size);
      else s.read(a, size);
      ahb.run(s);
      if (!s.x[0].error)
        bench_fail($sformatf("%s %s 0x%03h (size %0d) got OKAY, not ERROR", why,
                             write ? "write to" : "read of", a, size));
    endtask

    task check_reg(input logic [11:0] a, input logic [31:0] expected,
                             input logic [31:0] mask, input string what);
      logic [31:0] d;
      rd(a, d);
      if ((d & mask) !== (expected & mask))
        bench_fail($sformatf("%s: 0x%03h reads %08h, expected %08h under mask %08h", what, a, d,
                             expected, mask));
    endtask

    task wait_status(input logic [31:0] mask, input logic [31:0] value,
                               input realtime timeout_ns, input string what);
      logic [31:0] d;
      realtime t0 = $realtime;
      forever begin
        rd(A_STATUS, d);
        if ((d & mask) == value) break;
        if ($realtime - t0 > timeout_ns) begin
          bench_fail($sformatf("%s: STATUS stays %08h for %0.0f ns", what, d, timeout_ns));
          break;
        end
      end
    endtask

    // CORE_READY, not before the bank clear
    task wait_core_ready();
      wait_status(32'h1, 32'h1, 100000.0, "waiting for CORE_READY");
      if (cyc - core_release_cyc < CLEAR_CYCLES)
        bench_fail($sformatf("CORE_READY reads 1 %0d cycles after the core reset was released, before the %0d-cycle bank clear",
                             cyc - core_release_cyc, CLEAR_CYCLES));
    endtask

    // Write CTRL and wait until the core has it
    task ctrl_write(bit en, int pings, int scale);
      logic [31:0] v;
      ctrl_event_t e;
      bit was_on = fabric_ctrl[0];
      v = '0;
      v[0] = en;
      v[12:8] = 5'(pings);
      v[19:16] = 4'(scale);
      e = '{lo: 0.0, hi: -1.0, pings: ctrl_pings(v), scale: scale};
      e.lo = $realtime;
      if (was_on && !en) model_disable();
      wr(A_CTRL, v);
      if (!was_on && en) model_enable();
      wait_status(32'h2, 32'h0, 20000.0, "waiting for CFG_BUSY to clear");
      e.hi = $realtime + SETTLE_NS;

      // No window opens before an enable lands, and the commits before it crossed first
      if (!was_on) begin
        e.hi = e.lo;
        for (int p = 0; p < PAIRS; p++)
          foreach (pending_events[p][i]) if (pending_events[p][i].hi > e.lo) pending_events[p][i].hi = e.lo;
      end
      ctrl_events.push_back(e);
      if (was_on && !en) begin
        #(SETTLE_NS);
        model_disable_settled();
      end
      $display("[%0.1f ns] CTRL %08h in the core", $realtime, v);
    endtask

    // Commit next_set to some pairs and wait until they crossed
    task commit_sets(input logic [3:0] pairs);
      ahb_seq s = new();
      int ids [PAIRS];
      for (int p = 0; p < PAIRS; p++) if (pairs[p]) begin
        s.write(pair_reg(p, 0), next_set[p].r0);
        s.write(pair_reg(p, 4), next_set[p].dr);
        s.write(pair_reg(p, 8), next_set[p].p0);
        s.write(pair_reg(p, 12), next_set[p].dp);
        s.write(pair_reg(p, 16), next_set[p].ddp);
      end
      for (int p = 0; p < PAIRS; p++) if (pairs[p]) begin
        s.write(pair_reg(p, 20), 32'h1);
        ids[p] = add_event(p, 0, next_set[p], 4'h0, 0);
      end
      ahb.run(s);
      foreach (s.x[i]) if (s.x[i].error)
        bench_fail($sformatf("commit sequence: write to 0x%03h got ERROR", s.x[i].addr));
      for (int p = 0; p < PAIRS; p++) if (pairs[p]) begin
        hold[p] = next_set[p];
        hold_valid[p] = 1;
      end
      wait_status({26'h0, pairs, 2'b00}, 32'h0, 20000.0, "waiting for PAIR_BUSY to clear");
      for (int p = 0; p < PAIRS; p++) if (pairs[p]) settle_event(p, ids[p], $realtime + SETTLE_NS);
      #(SETTLE_NS + 1.0);
    endtask

    task clear_flags(input logic [3:0] pairs, input logic [3:0] mask);
      ahb_seq s = new();
      int ids [PAIRS];
      for (int p = 0; p < PAIRS; p++) if (pairs[p]) begin
        s.write(pair_reg(p, 20), {24'h0, mask, 4'h0});
        ids[p] = add_event(p, 1, '0, mask, 0);
      end
      ahb.run(s);
      foreach (s.x[i]) if (s.x[i].error)
        bench_fail($sformatf("flag clear to 0x%03h got ERROR", s.x[i].addr));
      wait_status({26'h0, pairs, 2'b00}, 32'h0, 20000.0, "waiting for PAIR_BUSY after a flag clear");
      for (int p = 0; p < PAIRS; p++) if (pairs[p]) settle_event(p, ids[p], $realtime + SETTLE_NS);
      #(SETTLE_NS + 1.0);
    endtask

    task check_flags(input string when);
      logic [31:0] d;
      rd(A_FLAGS, d);
      for (int p = 0; p < PAIRS; p++) begin
        int m = model_flags(p);
        if (m == -2) bench_fail($sformatf("bench: %s: FLAGS read while pair %0d has a commit or ping start in flight",
                                          when, p));
        if (m < 0) continue;
        if (d[4 * p +: 4] != 4'(m))
          bench_fail($sformatf("%s: FLAGS of pair %0d are %04b (seqerr overrun underrun taken), expected %04b",
                               when, p, d[4 * p +: 4], 4'(m)));
      end
    endtask

    task check_discards(input string when);
      logic [31:0] d;
      int top;
      pause_streams(top);
      #(2000.0);
      rd(A_DISCARDS, d);
      $display("[%0.1f ns] %s: DISCARDS %08h", $realtime, when, d);

      // Samples taken while a disable was on its way are either dropped with the window or discarded
      for (int p = 0; p < PAIRS; p++) begin
        int most = (discards[p] + dropped[p] > 255) ? 255 : discards[p] + dropped[p];
        if (d[8 * p +: 8] < discards[p] || d[8 * p +: 8] > most)
          bench_fail($sformatf("%s: DISCARDS of pair %0d is %0d, expected %0d%s", when, p, d[8 * p +: 8],
                               discards[p], most > discards[p] ? $sformatf(" to %0d", most) : ""));
      end
    endtask

    task read_caps();
      logic [31:0] d;
      check_reg(A_ID, ID_VALUE, '1, "ID");
      rd(A_CAPS, d);
      atan_units = int'(d[2:0]);
      if (!(atan_units inside {1, 2, 4}))
        bench_fail($sformatf("CAPS reads %08h: ATAN_UNITS %0d is not 1, 2 or 4", d, atan_units));
      if (d[15:8] != 8'd4 || d[31:16] != 16'd1024 || d[7:3] != 0)
        bench_fail($sformatf("CAPS reads %08h, expected 4 pairs and 1024 cells", d));
      cadence = 4 / (atan_units == 0 ? 1 : atan_units);
    endtask

    // Waiting

    task wait_cycles(int n);
      repeat (n) @(negedge v.clk);
    endtask

    task wait_dumps(int n, int timeout_cycles, string what);
      int waited = 0;
      while (dumps_done < n && !failed) begin
        @(negedge v.clk);
        waited++;
        if (waited > timeout_cycles) begin
          bench_fail($sformatf("%s: only %0d of %0d dumps after %0d cycles", what, dumps_done, n,
                               timeout_cycles));
          return;
        end
      end
    endtask

    function bit ping_taken(int m);
      for (int p = 0; p < PAIRS; p++) begin
        if (!ping_take_hi[p].exists(m)) return 0;
        if (ping_take_hi[p][m] < 0 || ping_take_hi[p][m] >= $realtime) return 0;
      end
      return 1;
    endfunction

    // Commit each ping's planned set once the ping before has taken its own
    task feeder(int first, int last, bit wait_first = 1);
      for (int m = first; m <= last && !failed; m++) begin
        logic [3:0] pairs = '0;
        if (m > first || wait_first) begin
          int waited = 0;
          while (!ping_taken(m - 1) && !failed) begin
            @(negedge v.clk);
            if (++waited > 400000) bench_fail($sformatf("feeder: ping %0d never started", m - 1));
          end
        end
        for (int p = 0; p < PAIRS; p++) if (plan[p].exists(m)) begin
          pairs[p] = 1;
          next_set[p] = plan[p][m];
        end
        if (pairs != 0) commit_sets(pairs);
        coef_ready_ping = m;
      end
    endtask

    // Bring-up

    task release_core();
      #(real'($urandom_range(0, 8000)) / 1000.0);
      set_core_reset(1'b1);
      model_core_release();
    endtask

    task bench_start(bit wait_ready = 1);
      model_core_reset();
      ahb.fabric_reset(4);
      wait_cycles(4);
      checks_on = 1;
      wait_cycles(4);
      release_core();
      $display("[%0.1f ns] resets released, hclk phase %0.3f ns, clk period %0.3f ns", $realtime,
               hclk_phase_ns, period_ns);
      if (wait_ready) begin
        wait_core_ready();
        read_caps();
        $display("[%0.1f ns] core ready, ATAN_UNITS %0d", $realtime, atan_units);
      end
    endtask

    // Assert the core reset just after a rising clock edge
    task core_reset_assert();
      @(posedge v.clk);
      #1.0;
      set_core_reset(1'b0);
      core_reset_pending = 1;
      $display("[%0.1f ns] core reset asserted", $realtime);
    endtask

    // Traffic tasks

    function int queue_pings(int count, int len, int amp, int gap = 0, int junk = 0);
      int first = next_ping;
      for (int k = 0; k < count; k++) begin
        for (int p = 0; p < PAIRS; p++) queue_ping(p, next_ping, len, amp, junk, gap);
        next_ping++;
      end
      return first;
    endfunction

    function bit ping_done(int p, int ping);
      foreach (drive_queue[p][i]) if (drive_queue[p][i].ping >= 0 && drive_queue[p][i].ping <= ping) return 0;
      return !smp_valid[p] || smp_first[p];
    endfunction

    // Let every stream finish the pings it has begun and hold the next one
    task pause_streams(output int top);
      int waited = 0;
      int key, seen;
      top = -1;
      do begin
        seen = top;
        for (int p = 0; p < PAIRS; p++) if (first_cycle[p].last(key) && key > top) top = key;
        for (int p = 0; p < PAIRS; p++) gate_ping[p] = top;
        while (!failed && !(ping_done(0, top) && ping_done(1, top) && ping_done(2, top) &&
                            ping_done(3, top))) begin
          @(negedge v.clk);
          if (++waited > 200000) bench_fail("bench: streams do not come to a pause");
        end

        // A ping start already on offer when the gate closed still goes through
        wait_cycles(TAKE_CYCLES + 4);
        for (int p = 0; p < PAIRS; p++) if (first_cycle[p].last(key) && key > top) top = key;
      end while (top != seen && !failed);
    endtask

    task resume_streams();
      for (int p = 0; p < PAIRS; p++) gate_ping[p] = 1 << 30;
    endtask

    task wait_ping_started(int p, int ping, int extra_cycles);
      int waited = 0;
      while (!failed && !first_cycle[p].exists(ping)) begin
        @(negedge v.clk);
        if (++waited > 400000) bench_fail($sformatf("pair %0d never started ping %0d", p, ping));
      end
      wait_cycles(extra_cycles);
    endtask

    task commit_random(input logic [3:0] pairs, input int dr_q16 = 32'h1_0000, input int lo = 0,
                       input int hi = 400);
      for (int p = 0; p < PAIRS; p++) next_set[p] = random_set(dr_q16, lo, hi);
      commit_sets(pairs);
    endtask

    task report_figure(string name, longint value);
      $display("FIGURE %s %0d", name, value);
    endtask

    // Find the first sample of a ping whose cell k or k + 1 lies outside the bank, or -1
    function int first_dropped_update(coef_t set, int len);
      logic [31:0] pos = set.r0;
      for (int n = 0; n < len; n++) begin
        int k = int'(sext(longint'(pos[31:16]), 16));
        if (k < 0 || k + 1 >= CELLS) return n;
        pos = pos + set.dr;
      end
      return -1;
    endfunction

    // Check that every cycle of the peak span had four accepts and print its edges
    task check_peak_span();
      longint span_cycles;
      realtime span_start;
      if (peak_first_cyc < 0) begin
        bench_fail("workload: no cycle in which all four pairs accepted a sample of the peak pings");
        return;
      end

      // Allow one full cycle apart from the span, when every input buffer takes a sample before the arm
      if (peak_full_cycles - (peak_last_cyc - peak_first_cyc + 1) > 1) begin
        bench_fail($sformatf("workload: the peak pings were accepted by all four pairs in %0d cycles, of which only %0d in one unbroken run",
                             peak_full_cycles, peak_last_cyc - peak_first_cyc + 1));
        return;
      end
      span_cycles = peak_last_cyc - peak_first_cyc - PEAK_LEAD;
      if (span_cycles < PEAK_CYCLES) begin
        bench_fail($sformatf("workload: the peak span lasts %0d cycles, not at least %0d", span_cycles,
                             PEAK_CYCLES));
        return;
      end
      span_start = peak_first_time + PEAK_LEAD * period_ns;
      $display("[%0.1f ns] peak span: pings %0d to %0d, %0d cycles of four accepts, span of %0d cycles from %0.3f to %0.3f ns",
               $realtime, peak_first_ping, peak_last_ping, peak_full_cycles, span_cycles, span_start,
               peak_last_time);
      $display("FIGURE peak_start_ns %0.3f", span_start);
      $display("FIGURE peak_end_ns %0.3f", peak_last_time);
    endtask

    // Peak workload
    task test_workload();
      int dr [PAIRS] = '{32'h4000, 32'h8000, 32'h1_0000, 32'h2_0000};
      int lo [PAIRS] = '{-64, -200, -300, -600};
      int hi [PAIRS] = '{900, 700, 300, 100};
      int peak_dr [PAIRS] = '{32'h3000, 32'h5000, 32'h7000, 32'h9000};
      int windows = 3;
      int pings;
      void'($value$plusargs("windows=%d", windows));
      if (windows < 2) windows = 2;
      pings = 4 * windows;
      peak_first_ping = 2;
      peak_last_ping = 5;
      bench_start();
      ctrl_write(0, 4, 3);

      // Plan a random set for every ping of every pair; the first window keeps every cell in range
      for (int m = peak_first_ping; m < peak_first_ping + pings; m++)
        for (int p = 0; p < PAIRS; p++)
          if (m <= peak_last_ping)
            plan[p][m] = random_set(peak_dr[p], 0,
                                    CELLS - 4 - (PEAK_PING_SAMPLES * (peak_dr[p] >>> 10)) / 64);
          else
            plan[p][m] = random_set(dr[p], lo[p], hi[p]);
      for (int m = peak_first_ping; m <= peak_last_ping; m++)
        for (int p = 0; p < PAIRS; p++) begin
          int n = first_dropped_update(plan[p][m], PEAK_PING_SAMPLES);
          if (n >= 0)
            bench_fail($sformatf("workload: sample %0d of peak ping %0d of pair %0d drops an update (%s)",
                                 n, m, p, set_text(plan[p][m])));
        end

      // Sync on ping 0 and discard ping 1, which is under way at the arm
      void'(queue_pings(2, 1024, 1500));
      for (int m = peak_first_ping; m < peak_first_ping + pings; m++)
        for (int p = 0; p < PAIRS; p++)
          queue_ping(p, m, m <= peak_last_ping ? PEAK_PING_SAMPLES : 1024, $urandom_range(300, 1400));
      next_ping = peak_first_ping + pings;
      pace = 1;
      feeder(peak_first_ping, peak_first_ping, 0);
      ctrl_write(1, 4, 3);
      pace_waits = 0;
      fork
        feeder(peak_first_ping + 1, peak_first_ping + pings - 1);
      join_none
      wait_dumps(windows, 60000 * windows, "workload");
      if (failed) return;

      if (pace_waits != 0)
        bench_fail($sformatf("workload: the streams waited %0d cycles for coefficient commits",
                             pace_waits));
      if (input_stalls != 0)
        bench_fail($sformatf("workload: %0d input stall cycles inside windows", input_stalls));
      if (dump_cycles_first != CELLS * cadence)
        bench_fail($sformatf("workload: a dump took %0d cycles, not %0d", dump_cycles_first,
                             CELLS * cadence));
      check_peak_span();
      #(1000.0);
      check_flags("workload end");
      begin
        logic [31:0] d;
        rd(A_FLAGS, d);
        for (int p = 0; p < PAIRS; p++)
          if (d[4 * p +: 4] != 4'b0001)
            bench_fail($sformatf("workload: FLAGS of pair %0d are %04b, expected taken only", p,
                                 d[4 * p +: 4]));
      end
      check_discards("workload end");
      report_figure("input_stall_cycles", input_stalls);
      report_figure("dump_cycles", dump_cycles_first);
      report_figure("atan_units", atan_units);
      $display("FIGURE accum_start_ns %0.3f", accum_start);
      $display("FIGURE accum_end_ns %0.3f", accum_end);
    endtask

    // Poll STATUS with back-to-back reads and return the end of the first match. MBIST_FAIL must
    // stay clear with MBIST_BUSY set until then, also when the run before found a fault
    task poll_status_burst(input logic [31:0] mask, input logic [31:0] value,
                                     input realtime timeout_ns, output realtime t_hit,
                                     output logic [31:0] hit);
      realtime t0 = $realtime;
      t_hit = -1.0;
      while (t_hit < 0 && !failed) begin
        ahb_seq s = new();
        for (int i = 0; i < 16; i++) s.read(A_STATUS);
        ahb.run(s);
        foreach (s.x[i]) if (t_hit < 0) begin
          if ((s.x[i].rdata & mask) == value) begin
            t_hit = s.x[i].t_end;
            hit = s.x[i].rdata;
          end else if (s.x[i].rdata[8] || !s.x[i].rdata[6]) begin
            bench_fail($sformatf("STATUS reads %08h during MBIST: MBIST_BUSY must stay set and MBIST_FAIL clear",
                                 s.x[i].rdata));
          end
        end
        if ($realtime - t0 > timeout_ns) bench_fail("MBIST does not finish");
      end
    endtask

    // Run MBIST, check the macros it must find failing and return the bench's count of core cycles
    task run_mbist(output int bench_cycles, output int reg_cycles, input logic [15:0] fails = '0);
      ahb_seq s = new();
      realtime t_start, t_done;
      logic [31:0] st, d;
      s.write(A_MBIST, 32'h1);
      s.read(A_STATUS);
      s.write(A_MBIST, 32'h1);
      ahb.run(s);
      if (s.x[0].error) bench_fail("MBIST START got ERROR with the engine disabled and ready");
      t_start = s.x[0].t_end;
      if (s.x[1].rdata[6] !== 1'b1 || s.x[1].rdata[7] !== 1'b0 || s.x[1].rdata[8] !== 1'b0)
        bench_fail($sformatf("STATUS right after START reads %08h: MBIST_BUSY must be set and DONE, FAIL clear",
                             s.x[1].rdata));
      if (!s.x[2].error) bench_fail("a second START while MBIST_BUSY got OKAY");

      // The core is not ready while MBIST owns the macros
      wait_status(32'h41, 32'h40, 2000.0, "waiting for CORE_READY to fall during MBIST");
      expect_error(pair_reg(0, 20), 1, 32'h1, 3'd2, "COMMIT during MBIST:");
      expect_error(A_MBIST, 1, 32'h1, 3'd2, "START during MBIST:");

      poll_status_burst(32'h80, 32'h80, 1000000.0, t_done, st);
      if (st[6] || st[8] != (fails != 0))
        bench_fail($sformatf("STATUS at MBIST end reads %08h: BUSY must be clear and FAIL %0d", st, fails != 0));
      bench_cycles = int'((t_done - t_start) / period_ns);
      rd(A_CYCLES, d);
      reg_cycles = int'(d[15:0]);
      check_reg(A_FAILS, 32'(fails), '1, "MBIST_FAILS after MBIST");
      $display("[%0.1f ns] MBIST done: %0d core cycles by the bench, %0d by MBIST_CYCLES",
               $realtime, bench_cycles, reg_cycles);

      // Count the bank clear too
      if (reg_cycles < MBIST_OPS + CLEAR_CYCLES || reg_cycles > 2 * MBIST_OPS)
        bench_fail($sformatf("MBIST_CYCLES is %0d, expected %0d operation cycles, the %0d-cycle clear and some overhead",
                             reg_cycles, MBIST_OPS, CLEAR_CYCLES));
      if (bench_cycles < reg_cycles || bench_cycles - reg_cycles > 32)
        bench_fail($sformatf("MBIST took %0d cycles by the bench and %0d by MBIST_CYCLES", bench_cycles,
                             reg_cycles));
      wait_core_ready();

      // Check the results hold
      check_reg(A_CYCLES, 32'(reg_cycles), '1, "MBIST_CYCLES after CORE_READY");
      check_reg(A_FAILS, 32'(fails), '1, "MBIST_FAILS after CORE_READY");
      check_reg(A_STATUS, {23'h0, fails != 0, 8'h81}, 32'h1C1, "STATUS after CORE_READY");
    endtask

    // MBIST on all macros, three runs at different clock alignments
    task test_mbist();
      int bench_cycles, reg_cycles, first_cycles;

      // Bring the core up in test mode, where every reset synchronizer passes its input through
      @(negedge v.clk);
      set_test_mode(1'b1);
      bench_start();
      $display("[%0.1f ns] core ready in test mode %0d cycles after the core reset was released", $realtime,
               cyc - core_release_cyc);
      check_reg(A_STATUS, 32'h1, '1, "STATUS in test mode");
      check_reg(A_CTRL, CTRL_RESET, '1, "CTRL in test mode");
      @(negedge v.clk);
      set_test_mode(1'b0);
      check_reg(A_STATUS, 32'h1, '1, "STATUS before MBIST");
      check_reg(A_FAILS, 32'h0, '1, "MBIST_FAILS at reset");
      check_reg(A_CYCLES, 32'h0, '1, "MBIST_CYCLES at reset");
      for (int run = 0; run < 3 && !failed; run++) begin
        run_mbist(bench_cycles, reg_cycles);
        check_reg(A_STATUS, 32'h81, '1, "STATUS after MBIST");
        $display("[%0.1f ns] MBIST run %0d checked", $realtime, run);
        if (run == 0) first_cycles = bench_cycles;

        // Shift the next start
        wait_cycles($urandom_range(1, 7));
      end
      report_figure("mbist_cycles", first_cycles);
      $display("mbist_cycles register %0d", reg_cycles);
    endtask

    // Split a plusarg field at a separator
    function void split_text(string text, byte separator, ref string parts [$]);
      int start = 0;
      parts.delete();
      for (int i = 0; i <= text.len(); i++)
        if (i == text.len() || text[i] == separator) begin
          parts.push_back(text.substr(start, i - 1));
          start = i + 1;
        end
    endfunction

    // Read one fault of the SRAM model, KIND,part=P,macro=M,addr=A,bit=B[,mbist=N][,port=a|b], into
    // the MBIST_FAILS bits it must set and the MBIST run it is limited to (0 for every run)
    function bit parse_fault(string text, output logic [15:0] fail_bits, output int mbist);
      string fields [$];
      string values [$];
      logic [3:0] parts = '0;
      logic [3:0] macros = '0;
      int addr = -1, bit_index = -1;
      mbist = 0;
      fail_bits = '0;
      split_text(text, ",", fields);
      if (!(fields[0] == "stuck0" || fields[0] == "stuck1" || fields[0] == "no_rise" || fields[0] == "no_fall" ||
            fields[0] == "coupling" || fields[0] == "read_write"))
        return 0;
      for (int n = 1; n < fields.size(); n++) begin
        string key, value;
        int eq = -1;
        for (int i = 0; i < fields[n].len(); i++) if (eq < 0 && fields[n][i] == "=") eq = i;
        if (eq <= 0) return 0;
        key = fields[n].substr(0, eq - 1);
        value = fields[n].substr(eq + 1, fields[n].len() - 1);
        split_text(value, "/", values);
        case (key)
          "part":
            foreach (values[i]) begin
              if (values[i].len() != 1 || values[i][0] < "0" || values[i][0] > "3") return 0;
              parts[values[i].atoi()] = 1'b1;
            end
          "macro":
            foreach (values[i])
              case (values[i])
                "even_lo": macros[0] = 1'b1;
                "even_hi": macros[1] = 1'b1;
                "odd_lo":  macros[2] = 1'b1;
                "odd_hi":  macros[3] = 1'b1;
                default:   return 0;
              endcase
          "addr":  addr = value.atoi();
          "bit":   bit_index = value.atoi();
          "mbist": mbist = value.atoi();
          "port":  if (value != "a" && value != "b") return 0;
          default: return 0;
        endcase
      end
      if (parts == 0 || macros == 0 || addr < 0 || addr > 511 || bit_index < 0 || bit_index > 31 || mbist < 0)
        return 0;
      for (int p = 0; p < PAIRS; p++)
        for (int m = 0; m < 4; m++)
          if (parts[p] && macros[m]) fail_bits[4 * p + m] = 1'b1;
      return 1;
    endfunction

    // MBIST with the faults of the SRAM model, one run for each MBIST number the faults name
    task test_mbist_faults();
      logic [15:0] expected [int];
      int runs = 1;
      int given = 0;
      int bench_cycles, reg_cycles;

      // Collect the faulty macros of every MBIST run
      for (int n = 1; n <= 32; n++) begin
        string text;
        logic [15:0] fail_bits;
        int mbist;
        if (!$value$plusargs($sformatf("fault%0d=%%s", n), text)) continue;
        if (!parse_fault(text, fail_bits, mbist)) begin
          bench_fail($sformatf("MBIST faults: cannot read +fault%0d=%s", n, text));
          return;
        end
        given++;
        if (mbist > runs) runs = mbist;
        expected[mbist] = expected.exists(mbist) ? expected[mbist] | fail_bits : fail_bits;
        $display("[%0.1f ns] fault %0d: %s, MBIST_FAILS %04h in %s", $realtime, n, text, fail_bits,
                 mbist == 0 ? "every MBIST run" : $sformatf("MBIST run %0d", mbist));
      end
      if (given == 0) begin
        bench_fail("MBIST faults: no fault given as +fault1= to +fault32=");
        return;
      end

      // Run MBIST and check that exactly the faulty macros fail
      for (int r = 1; r <= runs && !failed; r++) begin
        logic [15:0] fails = expected.exists(r) ? expected[r] : 16'h0;
        if (expected.exists(0)) fails |= expected[0];
        run_mbist(bench_cycles, reg_cycles, fails);
        $display("[%0.1f ns] MBIST run %0d checked: MBIST_FAILS %04h", $realtime, r, fails);
        wait_cycles($urandom_range(1, 7));
      end

      // Reset the core as later runs end, where only the faults of every run are found
      reset_at_mbist_end(bench_cycles, reg_cycles, expected.exists(0) ? expected[0] : 16'h0);
    endtask

    // Reset the core for one to four cycles near the end of an MBIST run, one core cycle later
    // in each run, starting 20 cycles before the first STATUS read that showed MBIST_DONE in a
    // whole run. A run cut short must leave MBIST_DONE at 0, and a run that reports must give
    // its own faults and the cycle count of a whole run
    task reset_at_mbist_end(input int end_cycles, input int run_cycles, input logic [15:0] fails);
      localparam int STEPS = 24;
      int first_offset = end_cycles - 20;
      int reported = 0;
      $display("[%0.1f ns] MBIST end resets: %0d steps from %0d core cycles after START, MBIST_FAILS %04h",
               $realtime, STEPS, first_offset, fails);
      for (int step = 0; step < STEPS && !failed; step++) begin
        ahb_seq s = new();
        int offset = first_offset + step;
        int held = 1 + step % 4;
        logic [31:0] status, fail_word, cycle_word;

        // Start a run and reset the core near its end
        s.write(A_MBIST, 32'h1);
        ahb.run(s);
        if (s.x[0].error) begin
          bench_fail($sformatf("MBIST end reset %0d: START got ERROR", step));
          return;
        end
        #(s.x[0].t_end + offset * period_ns - $realtime);
        core_reset_assert();
        repeat (held) @(posedge v.clk);
        release_core();

        // Read the outcome once MBIST_BUSY has cleared
        wait_status(32'h40, 32'h0, 100000.0, "MBIST_BUSY after a core reset at the end of a run");
        rd(A_STATUS, status);
        rd(A_FAILS, fail_word);
        rd(A_CYCLES, cycle_word);
        $display("[%0.1f ns] MBIST end reset %0d, %0d cycles after START for %0d cycles: STATUS %08h, MBIST_FAILS %04h, MBIST_CYCLES %0d",
                 $realtime, step, offset, held, status, fail_word[15:0], cycle_word[15:0]);
        if (status[7]) begin
          reported++;
          if (status[8] != (fails != 0) || fail_word != 32'(fails) || cycle_word != 32'(run_cycles))
            bench_fail($sformatf("core reset %0d cycles after START: MBIST_DONE set with STATUS %08h, MBIST_FAILS %04h and MBIST_CYCLES %0d, expected MBIST_FAIL %0d, MBIST_FAILS %04h and MBIST_CYCLES %0d",
                                 offset, status, fail_word, cycle_word, fails != 0, fails, run_cycles));
        end else if (status[8]) begin
          bench_fail($sformatf("core reset %0d cycles after START: STATUS reads %08h, MBIST_FAIL set without MBIST_DONE",
                               offset, status));
        end
        wait_core_ready();
      end

      // Check the steps crossed the end of the run
      if (!failed && (reported == 0 || reported == STEPS))
        bench_fail($sformatf("bench: MBIST_DONE read %0d after all %0d end resets, so they missed the end of the run",
                             reported != 0, STEPS));
      $display("[%0.1f ns] MBIST end resets checked: %0d of %0d runs reported", $realtime, reported, STEPS);
    endtask

    // Reset the core while a dump beat is on offer past the given cell. The dump is lost, so
    // the next beats must be the next window's 1,024 cells and no more
    task reset_in_dump(int beat, string what);
      int     lost_dump;
      int     lost_ping;
      longint beats_at_release;
      int     waited = 0;

      // Wait for a beat on offer just after a rising edge
      while (!failed && !(dump_on && dump_beat >= beat && v.res_valid === 1'b1)) begin
        @(posedge v.clk);
        #1.0;
        if (++waited > 60000) begin
          bench_fail($sformatf("%s: no dump reached cell %0d", what, beat));
          return;
        end
      end
      if (failed) return;

      // Assert the reset with res_valid high
      lost_dump = dumps_done;
      lost_ping = dump_win[0].counted[$];
      set_core_reset(1'b0);
      core_reset_pending = 1;
      $display("[%0.1f ns] %s: core reset asserted after %0d beats of dump %0d, res_valid high", $realtime,
               what, dump_beat, lost_dump);

      // Check res_valid falls before the next clock edge
      #0.1;
      if (v.rst_n !== 1'b0) bench_fail("bench: rst_n did not fall");
      if (v.res_valid !== 1'b0) bench_fail($sformatf("%s: res_valid is still high after rst_n fell", what));

      // Hold the reset and watch res_valid stay low
      for (int c = 0; c < 64 && !failed; c++) begin
        @(posedge v.res_valid or negedge v.clk);
        if (v.res_valid !== 1'b0) bench_fail($sformatf("%s: res_valid rose during the core reset", what));
      end

      // Release through the clear, the refresh and the sync
      beats_at_release = beats_taken;
      release_core();
      wait_core_ready();
      $display("[%0.1f ns] %s: core reset released", $realtime, what);

      // Check the next window arrives whole, from cell 0 to res_last on cell 1,023
      wait_dumps(lost_dump + 1, 60000, {what, ": window after the reset"});
      if (failed) return;
      if (beats_taken - beats_at_release != CELLS)
        bench_fail($sformatf("%s: %0d beats came after the core reset up to the next res_last, not %0d", what,
                             beats_taken - beats_at_release, CELLS));
      if (dump_win[0].counted[0] <= lost_ping)
        bench_fail($sformatf("%s: the window after the reset starts at ping %0d, not after lost ping %0d", what,
                             dump_win[0].counted[0], lost_ping));
      $display("[%0.1f ns] %s: window of pings %s dumped whole after the reset", $realtime, what,
               ping_list(dump_win[0].counted));
    endtask

    // Core reset in mid-ping, in mid-commit and in mid-dump
    task test_core_reset();
      bit offered;
      bench_start();
      commit_random(4'hF);
      ctrl_write(1, 2, 3);
      void'(queue_pings(14, 96, 1200, 8));
      wait_dumps(1, 40000, "core_reset first window");

      // Reset in the middle of a ping
      wait_ping_started(0, dump_win[0].counted[1] + 1, 40);
      core_reset_assert();
      check_reg(A_ID, ID_VALUE, '1, "ID during the core reset");
      repeat (4) @(posedge v.hclk);
      check_reg(A_STATUS, 32'h0, 32'h1, "CORE_READY during the core reset");
      expect_error(pair_reg(0, 20), 1, 32'h1, 3'd2, "COMMIT during the core reset:");
      check_reg(A_STATUS, 32'h0, 32'h3C, "PAIR_BUSY after a refused COMMIT");
      check_reg(A_CTRL, fabric_ctrl, '1, "CTRL during the core reset");
      #(1000.0);

      // Release with a read in the first hclk cycle and a sample on offer
      begin
        ahb_seq s = new();
        int ticket;
        s.read(A_STATUS);
        s.read(A_ID);
        @(posedge v.hclk);
        ticket = ahb.start(s);
        @(negedge v.hclk);
        offered = smp_valid[0] || smp_valid[1] || smp_valid[2] || smp_valid[3];
        set_core_reset(1'b1);
        model_core_release();
        ahb.await(ticket);
        if (s.x[0].error || s.x[1].error || s.x[1].rdata != ID_VALUE)
          bench_fail("AHB-Lite reads in the first hclk cycle after the core reset failed");
        if (!offered) bench_fail("bench: no sample on offer when the core reset was released");
      end
      $display("[%0.1f ns] core reset released", $realtime);
      wait_core_ready();
      wait_dumps(dumps_done + 2, 60000, "core_reset windows after the reset");

      // Reset right after a COMMIT
      for (int p = 0; p < PAIRS; p++) next_set[p] = random_set(32'h1_8000, -50, 500);
      begin
        ahb_seq s = new();
        for (int p = 0; p < PAIRS; p++) begin
          s.write(pair_reg(p, 0), next_set[p].r0);
          s.write(pair_reg(p, 4), next_set[p].dr);
          s.write(pair_reg(p, 8), next_set[p].p0);
          s.write(pair_reg(p, 12), next_set[p].dp);
          s.write(pair_reg(p, 16), next_set[p].ddp);
        end
        for (int p = 0; p < PAIRS; p++) s.write(pair_reg(p, 20), 32'h1);
        ahb.run(s);
        foreach (s.x[i]) if (s.x[i].error) bench_fail("commit before the core reset got ERROR");
        for (int p = 0; p < PAIRS; p++) begin
          hold[p] = next_set[p];
          hold_valid[p] = 1;
        end
        core_reset_assert();
      end
      #(800.0);
      release_core();
      wait_core_ready();
      wait_status(32'h3C, 32'h0, 20000.0, "PAIR_BUSY after the core reset");
      $display("[%0.1f ns] core reset after COMMIT released", $realtime);
      void'(queue_pings(10, 96, 1200, 8));
      wait_dumps(dumps_done + 2, 60000, "core_reset windows after the commit reset");

      // Reset early and late in a dump, which is lost
      void'(queue_pings(8, 96, 1200, 8));
      reset_in_dump(100, "reset early in a dump");
      reset_in_dump(300 + $urandom_range(0, 300), "reset late in a dump");
      check_discards("core_reset end");
    endtask

    // Fabric reset in mid-traffic and in mid-commit
    bit bg_on = 0;
    int bg_aborted = 0;

    task background_traffic();
      while (bg_on) begin
        ahb_seq s = new();
        for (int i = 0; i < 8; i++) begin
          s.write(pair_reg(3, 4 * (i % 5)), $urandom);
          s.read(pair_reg(3, 4 * (i % 5)));
        end
        ahb.run(s);
        foreach (s.x[i]) if (s.x[i].aborted) bg_aborted++;
      end
    endtask

    task check_fabric_reset_values(string when);
      for (int p = 0; p < PAIRS; p++)
        for (int r = 0; r < 5; r++) check_reg(pair_reg(p, 4 * r), 32'h0, '1, when);
      check_reg(A_CTRL, CTRL_RESET, '1, when);
      check_reg(A_FAILS, 32'h0, '1, when);
      check_reg(A_CYCLES, 32'h0, '1, when);
      check_reg(A_STATUS, 32'h0, 32'h1C0, when);
      wait_status(32'h3F, 32'h1, 5000.0, {when, ": CORE_READY after the fabric reset"});
    endtask

    // Reset the fabric and write and read in the first cycle after it
    task fabric_reset_probe(string when);
      ahb_seq s = new();
      int ticket;
      logic [31:0] value = $urandom;
      fork
        ahb.fabric_reset(3);
      join_none
      while (v.hresetn !== 1'b0) @(negedge v.hclk);
      model_fabric_reset();
      s.write(pair_reg(1, 8), value);
      s.read(pair_reg(1, 8));
      s.read(A_CTRL);
      ticket = ahb.start(s);
      ahb.await(ticket);
      if (ahb.release_cycle < 0) bench_fail("bench: fabric reset not released");
      if (s.x[0].error || s.x[1].rdata != value || s.x[2].rdata != CTRL_RESET)
        bench_fail($sformatf("%s: first-cycle write/read after hresetn: wrote %08h, read %08h and CTRL %08h",
                             when, value, s.x[1].rdata, s.x[2].rdata));
      wr(pair_reg(1, 8), 32'h0);
      $display("[%0.1f ns] %s: fabric reset done", $realtime, when);
    endtask

    task test_fabric_reset();
      int top;
      int ids [PAIRS];
      realtime hi;
      bench_start();
      commit_random(4'hF);
      ctrl_write(1, 2, 2);
      void'(queue_pings(24, 96, 1200, 16));
      wait_dumps(1, 40000, "fabric_reset first window");

      // Reset while a sequence is in flight
      wait_ping_started(0, dump_win[0].counted[1] + 1, 30);
      bg_on = 1;
      fork
        background_traffic();
      join_none
      while (!(ahb.current != null && ahb.addr_index >= 2 && ahb.addr_index <= 6)) @(negedge v.hclk);
      bg_on = 0;
      fabric_reset_probe("mid-traffic");
      if (bg_aborted == 0) bench_fail("bench: no transfer was in flight at the fabric reset");
      check_fabric_reset_values("after the mid-traffic fabric reset");
      wait_dumps(dumps_done + 2, 60000, "fabric_reset windows after the mid-traffic reset");

      // Reset right after the commits of all four pairs
      pause_streams(top);
      clear_flags(4'hF, 4'hF);
      for (int p = 0; p < PAIRS; p++) next_set[p] = random_set(32'h2_4000, -100, 300);
      begin
        ahb_seq s = new();
        for (int p = 0; p < PAIRS; p++) begin
          s.write(pair_reg(p, 0), next_set[p].r0);
          s.write(pair_reg(p, 4), next_set[p].dr);
          s.write(pair_reg(p, 8), next_set[p].p0);
          s.write(pair_reg(p, 12), next_set[p].dp);
          s.write(pair_reg(p, 16), next_set[p].ddp);
        end
        for (int p = 0; p < PAIRS; p++) begin
          s.write(pair_reg(p, 20), 32'h1);
          ids[p] = add_event(p, 0, next_set[p], 4'h0, 0);
        end
        ahb.run(s);
        foreach (s.x[i]) if (s.x[i].error) bench_fail("commit before the fabric reset got ERROR");
        for (int p = 0; p < PAIRS; p++) hold[p] = next_set[p];
      end
      fabric_reset_probe("mid-commit");
      hi = $realtime + 3000.0;
      for (int p = 0; p < PAIRS; p++) make_lossy(p, ids[p], hi);
      check_fabric_reset_values("after the mid-commit fabric reset");
      #(3500.0);
      resume_streams();
      wait_dumps(dumps_done + 1, 40000, "fabric_reset window after the mid-commit reset");
      for (int p = 0; p < PAIRS; p++)
        $display("[%0.1f ns] pair %0d: the set crossing at the fabric reset %s", $realtime, p,
                 last_match[p] == 1 ? "arrived" : last_match[p] == 2 ? "was lost" : "left no trace");
      pause_streams(top);
      #(1000.0);
      check_flags("after the mid-commit fabric reset");

      // Commits work again after the fabric reset
      commit_random(4'hF, 32'h0_C000, 0, 700);
      resume_streams();
      wait_dumps(dumps_done + 1, 40000, "fabric_reset window after new commits");
      check_discards("fabric_reset end");
    endtask

    // Sweep commits across the ping start, cycle by cycle near the edge. A pair committed alone
    // can meet its ping start inside the few cycles its five words take to reach the partition.
    task race_sweep(input logic [3:0] pairs);
      int top, race_ping;
      int delay [PAIRS];
      int phase [PAIRS];
      int flip [PAIRS];
      int before_count [PAIRS];
      int after_count [PAIRS];
      int steps = 0;
      longint armed;
      $display("[%0.1f ns] race sweep of pairs %04b", $realtime, pairs);

      // Sweep only the given pairs
      for (int p = 0; p < PAIRS; p++) begin
        delay[p] = 0;
        phase[p] = pairs[p] ? 0 : 2;
        flip[p] = -1;
        before_count[p] = 0;
        after_count[p] = 0;
      end
      while (!failed && steps < 40) begin
        bit all_done = 1;
        logic [31:0] d;
        for (int p = 0; p < PAIRS; p++) if (phase[p] < 2) all_done = 0;
        if (all_done) break;
        steps++;
        #(SETTLE_NS);
        check_flags($sformatf("race step %0d start", steps));
        clear_flags(4'hF, 4'hF);
        for (int p = 0; p < PAIRS; p++) if (pairs[p]) next_set[p] = random_set(32'h1_0000, 0, 900);
        begin
          ahb_seq s = new();
          for (int p = 0; p < PAIRS; p++) if (pairs[p]) begin
            s.write(pair_reg(p, 0), next_set[p].r0);
            s.write(pair_reg(p, 4), next_set[p].dr);
            s.write(pair_reg(p, 8), next_set[p].p0);
            s.write(pair_reg(p, 12), next_set[p].dp);
            s.write(pair_reg(p, 16), next_set[p].ddp);
          end
          ahb.run(s);
        end
        race_ping = next_ping;
        void'(queue_pings(2, 64, 900, 0));

        // Start the commits and the gated ping starts together
        begin
          ahb_seq s = new();
          int ticket;
          int ids [PAIRS];
          for (int p = 0; p < PAIRS; p++) if (pairs[p]) s.write(pair_reg(p, 20), 32'h1);
          @(posedge v.hclk);
          for (int p = 0; p < PAIRS; p++) if (pairs[p]) ids[p] = add_event(p, 0, next_set[p], 4'h0, 1);
          ticket = ahb.start(s);
          @(negedge v.hclk);
          armed = cyc;
          for (int p = 0; p < PAIRS; p++) begin
            gate_release[p] = armed + delay[p];
            gate_ping[p] = race_ping;
          end
          ahb.await(ticket);
          foreach (s.x[i]) if (s.x[i].error) bench_fail("race commit got ERROR");
          for (int p = 0; p < PAIRS; p++) if (pairs[p]) begin
            hold[p] = next_set[p];
            hold_valid[p] = 1;
          end
          for (int p = 0; p < PAIRS; p++) wait_ping_started(p, race_ping, 0);
          wait_status(32'h3C, 32'h0, 20000.0, "PAIR_BUSY after race commits");
          for (int p = 0; p < PAIRS; p++) if (pairs[p]) settle_event(p, ids[p], $realtime + SETTLE_NS);
          #(SETTLE_NS);
        end

        // Learn from the flags which set each race ping took
        rd(A_FLAGS, d);
        for (int p = 0; p < PAIRS; p++) if (pairs[p]) begin
          bit taken = d[4 * p], under = d[4 * p + 1], over = d[4 * p + 2];
          bit early, held;
          if (over) bench_fail($sformatf("pair %0d: overrun after a race commit (delay %0d)", p, delay[p]));
          if (taken == under)
            bench_fail($sformatf("pair %0d: FLAGS %04b after a race ping: exactly one of taken and underrun must be set",
                                 p, d[4 * p +: 4]));
          early = taken;
          resolve_race(p, early);
          if (early) before_count[p]++;
          else after_count[p]++;

          // A race ping held up behind a dump tells nothing about the edge, so its step is repeated
          held = first_cycle[p][race_ping] > armed + delay[p] + 8;
          $display("[%0.1f ns] race step %0d pair %0d: ping start %0d cycles after the commits, set %s%s",
                   $realtime, steps, p, delay[p], early ? "taken" : "left pending",
                   held ? ", held by a dump" : "");
          if (held) continue;
          case (phase[p])
            0: if (early) begin
                 phase[p] = 1;
                 flip[p] = delay[p];
                 delay[p] = (delay[p] >= 7) ? delay[p] - 7 : 0;
               end else begin
                 delay[p] += 8;
               end
            1: if (delay[p] >= flip[p] + 1) phase[p] = 2;
               else delay[p]++;
            default: ;
          endcase
          if (delay[p] > 400) phase[p] = 2;
        end

        // Let the settling ping take what is left
        for (int p = 0; p < PAIRS; p++) gate_ping[p] = race_ping + 1;
        for (int p = 0; p < PAIRS; p++) wait_ping_started(p, race_ping + 1, 0);
        pause_streams(top);
        coef_progress(0, $realtime);
      end
      for (int p = 0; p < PAIRS; p++) if (pairs[p]) begin
        $display("race pair %0d: %0d steps took the new set, %0d left it pending, edge near %0d cycles",
                 p, before_count[p], after_count[p], flip[p]);
        if (before_count[p] == 0 || after_count[p] == 0)
          bench_fail($sformatf("commit race: pair %0d did not see both outcomes", p));
      end
    endtask

    // Commit races
    task test_commit_race();
      int top;
      bench_start();
      commit_random(4'hF, 32'h1_0000, 0, 900);
      ctrl_write(1, 16, 4);
      void'(queue_pings(3, 64, 900, 4));
      wait_ping_started(3, 2, 80);
      pause_streams(top);

      // Back-to-back commits, a second commit to a busy pair, and busy status
      for (int p = 0; p < PAIRS; p++) next_set[p] = random_set(32'h1_0000, 0, 900);
      begin
        ahb_seq s = new();
        for (int p = 0; p < PAIRS; p++) begin
          s.write(pair_reg(p, 0), next_set[p].r0);
          s.write(pair_reg(p, 4), next_set[p].dr);
          s.write(pair_reg(p, 8), next_set[p].p0);
          s.write(pair_reg(p, 12), next_set[p].dp);
          s.write(pair_reg(p, 16), next_set[p].ddp);
        end
        ahb.run(s);
      end
      begin
        ahb_seq s = new();
        int ids [PAIRS];
        s.write(pair_reg(0, 20), 32'h1);
        s.write(pair_reg(0, 20), 32'h1);
        s.write(pair_reg(1, 20), 32'h1);
        s.read(A_STATUS);
        s.write(pair_reg(2, 20), 32'h1);
        s.write(pair_reg(3, 20), 32'h1);
        for (int p = 0; p < PAIRS; p++) ids[p] = add_event(p, 0, next_set[p], 4'h0, 0);
        ahb.run(s);
        if (s.x[0].error || s.x[2].error || s.x[4].error || s.x[5].error)
          bench_fail("back-to-back commits to four idle pairs got ERROR");
        if (!s.x[1].error) bench_fail("a second COMMIT right after the first to pair 0 got OKAY");
        if (s.x[3].rdata[3] !== 1'b1)
          bench_fail($sformatf("STATUS right after COMMIT of pair 1 reads %08h: pair 1 not busy",
                               s.x[3].rdata));
        for (int p = 0; p < PAIRS; p++) begin
          hold[p] = next_set[p];
          hold_valid[p] = 1;
        end
        wait_status(32'h3C, 32'h0, 20000.0, "PAIR_BUSY after back-to-back commits");
        for (int p = 0; p < PAIRS; p++) settle_event(p, ids[p], $realtime + SETTLE_NS);
      end

      // Overrun untaken sets with a second commit
      commit_random(4'hF, 32'h1_0000, 0, 900);
      #(SETTLE_NS);
      check_flags("after replacing untaken sets");
      begin
        logic [31:0] d;
        rd(A_FLAGS, d);
        for (int p = 0; p < PAIRS; p++)
          if (!d[4 * p + 2]) bench_fail($sformatf("pair %0d: no overrun after replacing an untaken set", p));
      end
      clear_flags(4'hF, 4'hF);
      resume_streams();

      // Keep race pings off the last place of a window, so the flags settle each one before its dump
      void'(queue_pings(3, 64, 900, 4));
      wait_ping_started(3, next_ping - 1, 60);
      pause_streams(top);

      // Sweep all four, then each alone
      race_sweep(4'hF);
      for (int p = 0; p < PAIRS; p++) race_sweep(4'(1 << p));

      // Close the window with plain pings
      #(SETTLE_NS);
      check_flags("race end");
      resume_streams();
      void'(queue_pings(16, 64, 900, 4));
      wait_dumps(dumps_done + 1, 80000, "commit_race closing window");
      check_discards("commit_race end");
    endtask

    // MBIST entry rules
    task test_mbist_entry();
      int bench_cycles, reg_cycles;
      bench_start(0);
      check_reg(A_STATUS, 32'h0, 32'h1, "CORE_READY during the post-reset clear");
      expect_error(A_MBIST, 1, 32'h1, 3'd2, "START during the post-reset clear:");
      check_reg(A_STATUS, 32'h0, 32'h1C0, "MBIST bits after a refused START");
      wait_core_ready();

      // Start MBIST at once
      run_mbist(bench_cycles, reg_cycles);
      read_caps();
      commit_random(4'hF, 32'h1_4000, -20, 600);
      ctrl_write(1, 2, 1);
      void'(queue_pings(12, 80, 700, 8));
      wait_dumps(1, 40000, "mbist_entry first window");
      wait_ping_started(0, dump_win[0].counted[1] + 1, 30);
      expect_error(A_MBIST, 1, 32'h1, 3'd2, "START with ENABLE set during accumulation:");
      check_reg(A_STATUS, 32'h81, 32'h1C1, "STATUS after a refused START");

      // Disable, run MBIST, enable again
      ctrl_write(0, 2, 1);
      wait_core_ready();
      run_mbist(bench_cycles, reg_cycles);
      ctrl_write(1, 2, 1);
      wait_dumps(dumps_done + 2, 60000, "mbist_entry windows after MBIST");
      check_discards("mbist_entry end");
    endtask

    // Result backpressure
    task test_backpressure();
      int top;
      bench_start();
      commit_random(4'hF, 32'h0_E000, 0, 800);
      ctrl_write(1, 2, 2);
      for (int p = 0; p < PAIRS; p++) begin
        gap_pct[p] = 5 + 5 * p;
        withdraw_pct[p] = 20;
      end
      ready_mode = 2;
      ready_low_pct = 50;
      ready_stretch = 3000;

      // Sync on a short ping and discard the one under way at the arm
      void'(queue_pings(1, 40, 900));
      for (int p = 0; p < PAIRS; p++) queue_ping(p, next_ping, 90 + 23 * p, 900, 0, 5);
      next_ping++;
      for (int k = 0; k < 9; k++) begin
        for (int p = 0; p < PAIRS; p++)
          queue_ping(p, next_ping, 90 + 23 * p, 900, (k % 3 == 1) ? 3 : 0, 5, k == 4);
        next_ping++;
      end
      fork
        begin
          for (int d = 1; d <= 3 && !failed; d++) begin
            while (dumps_done < d && !failed) @(negedge v.clk);
            ready_stretch = 1500 * d;
          end
        end
      join_none
      wait_dumps(4, 120000, "backpressure");
      pause_streams(top);
      #(1000.0);
      check_flags("backpressure end");
      check_discards("backpressure end");
    endtask

    // Registers
    task raw_ctrl(logic [31:0] v, logic [31:0] expected);
      ahb_seq s = new();
      ctrl_event_t e;
      e = '{lo: 0.0, hi: -1.0, pings: ctrl_pings(v), scale: int'(v[19:16])};
      e.lo = $realtime;
      s.write(A_CTRL, v);
      s.read(A_CTRL);
      s.read(A_STATUS);
      s.write(A_CTRL, 32'h0000_0300);
      s.read(A_CTRL);
      ahb.run(s);
      if (s.x[0].error) bench_fail($sformatf("CTRL write of %08h got ERROR", v));
      if (s.x[1].rdata != expected)
        bench_fail($sformatf("CTRL written %08h reads back %08h right after, expected %08h", v,
                             s.x[1].rdata, expected));
      if (s.x[2].rdata[1] !== 1'b1)
        bench_fail($sformatf("STATUS right after a CTRL write reads %08h: CFG_BUSY not set", s.x[2].rdata));
      if (!s.x[3].error) bench_fail("CTRL write while CFG_BUSY got OKAY");
      if (s.x[4].rdata != expected)
        bench_fail($sformatf("CTRL reads %08h after a refused write, expected %08h", s.x[4].rdata,
                             expected));
      fabric_ctrl = expected;
      wait_status(32'h2, 32'h0, 20000.0, "CFG_BUSY after a CTRL write");
      e.hi = $realtime + SETTLE_NS;
      ctrl_events.push_back(e);
    endtask

    task test_registers();
      logic [11:0] unmapped [] = '{12'h024, 12'h028, 12'h040, 12'h0FC, 12'h118, 12'h11C, 12'h138,
                                   12'h13C, 12'h158, 12'h15C, 12'h178, 12'h17C, 12'h180, 12'h1FC,
                                   12'h200, 12'h7F0, 12'hFFC};
      logic [11:0] ro [] = '{A_ID, A_CAPS, A_STATUS, A_FAILS, A_CYCLES, A_DISCARDS, A_FLAGS};
      logic [31:0] value [PAIRS][5];
      bench_start(0);

      // Reset values while the core clears its banks; the refresh may still show busy bits
      check_reg(A_STATUS, 32'h0, 32'hFFFF_FFC1, "STATUS at reset");
      check_reg(A_CTRL, CTRL_RESET, '1, "CTRL at reset");
      check_reg(A_FAILS, 32'h0, '1, "MBIST_FAILS at reset");
      check_reg(A_CYCLES, 32'h0, '1, "MBIST_CYCLES at reset");
      check_reg(A_DISCARDS, 32'h0, '1, "DISCARDS at reset");
      check_reg(A_FLAGS, 32'h0, '1, "FLAGS at reset");
      check_reg(A_MBIST, 32'h0, '1, "MBIST_CTRL read");
      for (int p = 0; p < PAIRS; p++) begin
        for (int r = 0; r < 5; r++) check_reg(pair_reg(p, 4 * r), 32'h0, '1, "shadow at reset");
        check_reg(pair_reg(p, 20), 32'h0, '1, "COMMIT read");
      end
      wait_core_ready();
      read_caps();
      check_reg(A_STATUS, 32'h1, '1, "STATUS when ready");

      // Shadow round trips, written back to back and read back to back
      for (int pattern = 0; pattern < 3; pattern++) begin
        ahb_seq w = new();
        ahb_seq r = new();
        for (int p = 0; p < PAIRS; p++)
          for (int k = 0; k < 5; k++) begin
            value[p][k] = (pattern == 0) ? 32'hFFFF_FFFF : (pattern == 1) ? 32'h0 : $urandom;
            w.write(pair_reg(p, 4 * k), value[p][k]);
            r.read(pair_reg(p, 4 * k));
          end
        ahb.run(w);
        ahb.run(r);
        for (int p = 0; p < PAIRS; p++)
          for (int k = 0; k < 5; k++)
            if (w.x[5 * p + k].error || r.x[5 * p + k].rdata != value[p][k])
              bench_fail($sformatf("shadow 0x%03h: wrote %08h, read %08h", pair_reg(p, 4 * k),
                                   value[p][k], r.x[5 * p + k].rdata));
      end

      // Write then read the same register in consecutive cycles
      for (int p = 0; p < PAIRS; p++)
        for (int k = 0; k < 5; k++) begin
          ahb_seq s = new();
          logic [31:0] v = $urandom;
          s.write(pair_reg(p, 4 * k), v);
          s.read(pair_reg(p, 4 * k));
          s.idle();
          s.read(pair_reg(p, 4 * k));
          ahb.run(s);
          if (s.x[1].rdata != v || s.x[3].rdata != v)
            bench_fail($sformatf("shadow 0x%03h written %08h reads %08h back to back", pair_reg(p, 4 * k),
                                 v, s.x[1].rdata));
          value[p][k] = v;
        end

      // CTRL clamping, field masks and the CFG_BUSY refusal
      raw_ctrl(32'h0000_0000, 32'h0000_0100);
      raw_ctrl(32'h0000_1F00, 32'h0000_1000);
      raw_ctrl(32'h0000_1100, 32'h0000_1000);
      raw_ctrl(32'h0000_1000, 32'h0000_1000);
      raw_ctrl(32'h0005_0300, 32'h0005_0300);
      raw_ctrl(32'hFFFF_FFFE, 32'h000F_1000);
      raw_ctrl(32'hFFF0_FFFE, 32'h0000_1000);
      raw_ctrl(32'h0000_0100, 32'h0000_0100);

      // Write-only registers read 0, read-only registers ignore writes
      check_reg(A_MBIST, 32'h0, '1, "MBIST_CTRL read");
      for (int p = 0; p < PAIRS; p++) check_reg(pair_reg(p, 20), 32'h0, '1, "COMMIT read");
      foreach (ro[i]) begin
        logic [31:0] old_value, new_value;
        rd(ro[i], old_value);
        wr(ro[i], ~old_value);
        rd(ro[i], new_value);
        if (new_value != old_value)
          bench_fail($sformatf("read-only 0x%03h changed from %08h to %08h on a write", ro[i], old_value,
                               new_value));
      end

      // Writes of zero to COMMIT and MBIST_CTRL do nothing
      begin
        ahb_seq s = new();
        s.write(pair_reg(2, 20), 32'h0);
        s.read(A_STATUS);
        s.write(A_MBIST, 32'h0);
        s.read(A_STATUS);
        ahb.run(s);
        if (s.x[0].error || s.x[2].error) bench_fail("writes of zero to COMMIT or MBIST_CTRL got ERROR");
        if (s.x[1].rdata[5:2] != 0 || s.x[3].rdata[6] != 0)
          bench_fail($sformatf("STATUS after writes of zero reads %08h and %08h", s.x[1].rdata,
                               s.x[3].rdata));
      end

      // Unmapped addresses, sizes other than a word, unaligned addresses
      foreach (unmapped[i]) begin
        expect_error(unmapped[i], 1, 32'hFFFF_FFFF, 3'd2, "unmapped");
        expect_error(unmapped[i], 0, 32'h0, 3'd2, "unmapped");
      end
      for (int size = 0; size < 8; size++) begin
        if (size == 2) continue;
        expect_error(A_CTRL, 1, 32'h000F_1F01, 3'(size), "size");
        expect_error(A_CTRL, 0, 32'h0, 3'(size), "size");
        expect_error(pair_reg(1, 8), 1, 32'h1234_5678, 3'(size), "size");
        expect_error(A_ID, 0, 32'h0, 3'(size), "size");
      end
      for (int off = 1; off < 4; off++) begin
        expect_error(12'(A_CTRL + off), 1, 32'h000F_1F01, 3'd2, "unaligned");
        expect_error(12'(pair_reg(0, 0) + off), 1, 32'h0, 3'd2, "unaligned");
        expect_error(12'(A_ID + off), 0, 32'h0, 3'd2, "unaligned");
      end
      check_reg(A_CTRL, 32'h0000_0100, '1, "CTRL after refused writes");
      check_reg(pair_reg(1, 8), value[1][2], '1, "shadow after refused writes");
      check_reg(pair_reg(0, 0), value[0][0], '1, "shadow after refused writes");

      // An ERROR followed at once by good transfers, and unselected transfers
      begin
        ahb_seq s = new();
        s.write(12'h030, 32'h1);
        s.read(A_ID);
        s.write(pair_reg(3, 12), 32'hCAFE_F00D);
        s.read(12'h101);
        s.read(pair_reg(3, 12));
        s.unselected_write(pair_reg(3, 12), 32'h0BAD_0BAD);
        s.idle(0);
        s.read(pair_reg(3, 12));
        s.unselected_write(A_CTRL, 32'h0000_0001);
        s.read(A_CTRL);
        ahb.run(s);
        if (!s.x[0].error || s.x[1].error || s.x[1].rdata != ID_VALUE || s.x[2].error ||
            !s.x[3].error || s.x[4].rdata != 32'hCAFE_F00D || s.x[7].rdata != 32'hCAFE_F00D ||
            s.x[9].rdata != 32'h0000_0100)
          bench_fail("mixed sequence of refused, good and unselected transfers went wrong");
      end
      check_reg(A_STATUS, 32'h1, '1, "STATUS at the end");
    endtask

    // Directed cases from the reference model
    logic [39:0]  case_hdr [8];
    logic [63:0]  case_smp [PAIRS * 8192];
    logic [39:0]  case_coef [512];
    logic [135:0] case_expect [16384];
    int           case_lines, case_win_pings, case_scale, case_windows, case_sets;

    task load_case(string name);
      string dir = {"tests/cases/", name, "/"};
      foreach (case_hdr[i]) case_hdr[i] = '1;
      $readmemh({dir, "case.hex"}, case_hdr);
      if (case_hdr[4][39] !== 1'b0 || case_hdr[5][39] !== 1'b1)
        bench_fail($sformatf("%scase.hex does not hold five words", dir));
      case_lines = int'(case_hdr[0]);
      case_win_pings = int'(case_hdr[1]);
      case_scale = int'(case_hdr[2]);
      case_windows = int'(case_hdr[3]);
      case_sets = int'(case_hdr[4]);
      if (case_lines < 1 || case_lines > 8192 || case_win_pings < 1 || case_win_pings > 16 ||
          case_scale > 15 || case_windows < 1 || case_windows > 16 || case_sets < 1 ||
          case_sets * 20 > 512)
        bench_fail($sformatf("%scase.hex holds unusable values", dir));
      foreach (case_smp[i]) case_smp[i] = '1;
      for (int p = 0; p < PAIRS; p++) begin
        $readmemh($sformatf("%ssmp%0d.hex", dir, p), case_smp, p * 8192);
        for (int i = 0; i < case_lines; i++)
          if (case_smp[p * 8192 + i][63:52] != 0)
            bench_fail($sformatf("%ssmp%0d.hex has fewer than %0d lines", dir, p, case_lines));
        if (case_lines < 8192 && case_smp[p * 8192 + case_lines][63:52] == 0)
          bench_fail($sformatf("%ssmp%0d.hex has more than %0d lines", dir, p, case_lines));
      end
      foreach (case_coef[i]) case_coef[i] = '1;
      $readmemh({dir, "coef.hex"}, case_coef);
      if (case_coef[case_sets * 20 - 1][39] !== 1'b0 || case_coef[case_sets * 20][39] !== 1'b1)
        bench_fail($sformatf("%scoef.hex does not hold %0d words", dir, case_sets * 20));
      foreach (case_expect[i]) case_expect[i] = '1;
      $readmemh({dir, "expect.hex"}, case_expect);
      if (case_expect[case_windows * CELLS - 1][135] !== 1'b0 ||
          case_expect[case_windows * CELLS][135] !== 1'b1)
        bench_fail($sformatf("%sexpect.hex does not hold %0d beats", dir, case_windows * CELLS));
      $display("[%0.1f ns] case %s: %0d lines, %0d window(s) of %0d ping(s), scale %0d, %0d set(s)",
               $realtime, name, case_lines, case_windows, case_win_pings, case_scale, case_sets);
    endtask

    function coef_t case_set(int set, int p);
      coef_t s;
      int base = (set * PAIRS + p) * 5;
      s.r0 = case_coef[base][31:0];
      s.dr = case_coef[base + 1][31:0];
      s.p0 = case_coef[base + 2][31:0];
      s.dp = case_coef[base + 3][31:0];
      s.ddp = case_coef[base + 4][31:0];
      return s;
    endfunction

    // Run the bench model over a case and compare it with the reference model
    function void check_case_model(string name);
      int line [PAIRS];
      int ping = 0;
      for (int p = 0; p < PAIRS; p++) line[p] = 0;
      for (int w = 0; w < case_windows; w++) begin
        pae_bank bank [PAIRS];
        for (int p = 0; p < PAIRS; p++) bank[p] = new();
        for (int k = 0; k < case_win_pings; k++, ping++) begin
          int set = (ping < case_sets) ? ping : case_sets - 1;
          for (int p = 0; p < PAIRS; p++) begin
            pae_segment segment = new();
            do begin
              segment.data.push_back(case_smp[p * 8192 + line[p]][47:0]);
              line[p]++;
            end while (!case_smp[p * 8192 + line[p] - 1][48] && line[p] < case_lines);
            bank[p].add_segment(segment, case_set(set, p), case_scale);
          end
        end
        for (int p = 0; p < PAIRS; p++) begin
          pae_result r = new();
          r.from_bank(bank[p]);
          for (int c = 0; c < CELLS; c++)
            if (r.word[c] != case_expect[w * CELLS + c][32 * p +: 32]) begin
              bench_fail($sformatf("case %s window %0d cell %0d pair %0d: bench model %s, reference model %s",
                                   name, w, c, p, describe_word(r.word[c]),
                                   describe_word(case_expect[w * CELLS + c][32 * p +: 32])));
              return;
            end
        end
      end
      for (int p = 0; p < PAIRS; p++)
        if (line[p] != case_lines)
          bench_fail($sformatf("case %s pair %0d: pings end at line %0d of %0d", name, p, line[p],
                               case_lines));
      $display("[%0.1f ns] case %s: bench model agrees with expect.hex", $realtime, name);
    endfunction

    task run_case(string name);
      int base, beat_start, dumps_before, pings;
      load_case(name);
      if (failed) return;
      ctrl_write(0, case_win_pings, case_scale);

      // Sync ping and the ping under way at the arm, then the case pings with their planned sets
      base = next_ping;
      pings = case_windows * case_win_pings;
      for (int s = 0; s < pings && s < case_sets; s++)
        for (int p = 0; p < PAIRS; p++) plan[p][base + 2 + s] = case_set(s, p);
      for (int p = 0; p < PAIRS; p++) begin
        int ping = base + 1;
        queue_ping(p, base, 8, 900);
        queue_ping(p, base + 1, 64, 900);
        for (int i = 0; i < case_lines; i++) begin
          drive_item_t item;
          logic [63:0] word = case_smp[p * 8192 + i];
          if (word[49]) ping++;
          item = '{data: word[47:0], first: word[49], last: word[48], ping: ping, idle: 0};
          drive_queue[p].push_back(item);
        end
      end
      next_ping = base + 2 + pings;
      pace = 1;
      coef_ready_ping = base + 1;
      feeder(base + 2, base + 2, 0);
      beat_start = beat_log.size();
      dumps_before = dumps_done;
      ctrl_write(1, case_win_pings, case_scale);
      fork
        begin
          feeder(base + 3, base + 1 + ((case_sets < pings) ? case_sets : pings));
          coef_ready_ping = 1 << 30;
        end
      join_none
      wait_dumps(dumps_before + case_windows, 80000 * case_windows, {"case ", name});
      if (failed) return;

      // Compare the engine's beats with the reference model's file as well
      for (int i = 0; i < case_windows * CELLS; i++)
        if (beat_log[beat_start + i] != case_expect[i][127:0]) begin
          bench_fail($sformatf("case %s beat %0d: engine %032h, expect.hex %032h", name, i,
                               beat_log[beat_start + i], case_expect[i][127:0]));
          return;
        end
      $display("[%0.1f ns] case %s: %0d beats match expect.hex", $realtime, name, case_windows * CELLS);
      pace = 0;
      #(SETTLE_NS);
      check_flags({"case ", name});
    endtask

    task test_edges();
      string names [4] = '{"edges", "saturation", "coherence", "window16"};

      // Check the bench model against the reference model first
      foreach (names[i]) begin
        load_case(names[i]);
        check_case_model(names[i]);
      end
      bench_start();
      foreach (names[i]) run_case(names[i]);
      check_discards("edges end");
    endtask

    // Samples of a ping that pair p has still to hand over
    function int samples_left(int p, int ping);
      int left = 0;
      foreach (drive_queue[p][i]) if (drive_queue[p][i].ping == ping && drive_queue[p][i].idle == 0) left++;
      return left;
    endfunction

    // Ping of the next sample pair p hands over
    function int next_sample_ping(int p);
      foreach (drive_queue[p][i]) if (drive_queue[p][i].ping >= 0) return drive_queue[p][i].ping;
      return -1;
    endfunction

    // Report where each stream stands and check they lie within SKIP_CYCLES samples, for pings of len
    function void check_places(string what, int len);
      string text = "";
      int low = 1 << 30;
      int high = -(1 << 30);
      for (int p = 0; p < PAIRS; p++) begin
        int ping = next_sample_ping(p);
        int place = ping * len + len - samples_left(p, ping);
        if (place < low) low = place;
        if (place > high) high = place;
        if (p > 0) text = {text, ", "};
        text = {text, $sformatf("pair %0d ping %0d (%0d left)", p, ping, samples_left(p, ping))};
      end
      $display("[%0.1f ns] core reset %s: %s", $realtime, what, text);
      if (high - low >= SKIP_CYCLES)
        bench_fail($sformatf("bench: the streams stand %0d samples apart at the reset %s", high - low, what));
    endfunction

    // Release the core reset and check the first window after it starts on ping start_ping
    task skew_release(int start_ping, string what);
      #(1000.0);
      release_core();
      wait_core_ready();
      wait_dumps(dumps_done + 1, 60000, {"skew first window after ", what});
      if (failed) return;
      if (dump_win[0].counted[0] != start_ping)
        bench_fail($sformatf("bench: the first window after %s holds pings %s, not from ping %0d", what,
                             ping_list(dump_win[0].counted), start_ping));
      wait_dumps(dumps_done + 1, 60000, {"skew second window after ", what});
    endtask

    // Skewed streams and core resets between the pairs' ping boundaries
    task test_skew();
      int skew [PAIRS] = '{0, 12, 24, 32};
      int first, ping, key;
      bench_start();
      commit_random(4'hF, 32'h1_2000, -30, 700);
      ctrl_write(1, 2, 2);
      for (int p = 1; p < PAIRS; p++) begin
        follow[p] = 0;
        skew_cycles[p] = skew[p];
      end
      for (int m = 0; m < 14; m++) begin
        for (int p = 0; p < PAIRS; p++) queue_ping(p, m, 64, 1000, 0, (p == 0) ? 40 : 0);
      end
      next_ping = 14;

      // Hold ping 8 until the third dump is over, then reset as pair 0 takes its first sample
      for (int p = 0; p < PAIRS; p++) gate_ping[p] = 7;
      wait_dumps(3, 60000, "skew windows before the reset");
      resume_streams();
      while (!failed && !first_cycle[0].exists(8)) @(negedge v.clk);
      core_reset_assert();
      if (first_cycle[1].exists(8))
        bench_fail("bench: pair 1 had started ping 8 together with pair 0");
      $display("[%0.1f ns] core reset with pair 0 in ping 8 and pair 1 before it", $realtime);
      #(1000.0);
      release_core();
      wait_core_ready();
      wait_dumps(dumps_done + 2, 60000, "skew windows after the reset");
      check_discards("skew after the first reset");

      // Run pair 3 ahead, so that pairs 3 and 0 pass a ping boundary 34 samples before pair 1
      follow[3] = -1;
      follow[0] = 3;
      skew_cycles[0] = 6;
      follow[1] = 3;
      skew_cycles[1] = 40;
      follow[2] = 3;
      skew_cycles[2] = 24;
      first = queue_pings(16, 200, 1000);
      resume_streams();

      // Reset as pair 0 takes the first sample of a ping while pair 1 is still in the ping before
      ping = -1;
      while (!failed && ping < 0) begin
        @(negedge v.clk);
        if (first_cycle[0].last(key) && key > first && !first_cycle[1].exists(key) &&
            samples_left(1, key - 1) > 8)
          ping = key;
      end
      core_reset_assert();
      wait_cycles(1);
      if (samples_left(1, ping - 1) == 0)
        bench_fail($sformatf("bench: pair 1 ended ping %0d before the reset", ping - 1));
      check_places("between the boundaries", 200);
      skew_release(ping + 2, "the reset between the boundaries");
      check_discards("skew after the reset between the boundaries");

      // Reset with all four inside one ping, after pair 1 has taken its first sample
      void'(first_cycle[1].last(first));
      resume_streams();
      ping = -1;
      while (!failed && ping < 0) begin
        @(negedge v.clk);
        if (first_cycle[1].last(key) && key > first && samples_left(3, key) > 8) ping = key;
      end
      core_reset_assert();
      wait_cycles(1);
      if (samples_left(3, ping) == 0) bench_fail($sformatf("bench: pair 3 ended ping %0d before the reset", ping));
      check_places("inside one ping", 200);
      skew_release(ping + 2, "the reset inside one ping");
      check_discards("skew end");
    endtask

    // Window length and scale changes after the arm and while windows run
    task test_config_change();
      int first_long;
      bench_start();
      commit_random(4'hF, 32'h0_8000, 100, 800);
      ctrl_write(1, 2, 1);

      // Make the ping under way at the arm long enough for a CTRL write to land before it ends
      void'(queue_pings(2, 400, 1100, 4));
      void'(queue_pings(2 + 16 + 4 + 4 + 8 + 8 + 16, 32, 1100, 4));

      // Queue long pings of random power for the window at scale 0. A power term's floor
      // by 2^18 moves with its low bits only now and then, so the window takes about 150,000
      // updates, and low amplitudes keep the cells' pu small enough that one count shows in coh.
      first_long = next_ping;
      for (int m = 0; m < 3; m++) begin
        for (int p = 0; p < PAIRS; p++)
          queue_ping(p, next_ping, POWER_PING_SAMPLES, $urandom_range(80, 250), 0, 4);
        next_ping++;
      end
      void'(queue_pings(5 + 2, 256, 1100, 4));

      // Between the arm and the first window: 2 to 16 pings, taken from the second window on
      while (!failed && arm_cyc < 0) @(negedge v.clk);
      wait_cycles(ARM_CYCLES + 2);
      ctrl_write(1, 16, 5);
      #(SETTLE_NS);
      for (int p = 0; p < PAIRS; p++)
        if (stream_state[p] != S_HELD)
          bench_fail($sformatf("bench timing: pair %0d opened its first window before CTRL was in the core", p));

      // During accumulation: 16 to 4 pings
      wait_ping_started(0, 7, 10);
      ctrl_write(1, 4, 2);
      wait_dumps(2, 60000, "config_change windows around the change after the arm");
      check_window_config(2, 1, 16, 5);
      wait_dumps(3, 60000, "config_change window after the 16-ping window");
      check_window_config(16, 5, 4, 2);

      // During a dump: 4 to 8 pings
      while (!failed && !(dump_on && dump_beat >= 200)) @(negedge v.clk);
      ctrl_write(1, 8, 3);
      wait_dumps(5, 60000, "config_change windows around the change in a dump");
      check_window_config(4, 2, 8, 3);

      // During accumulation again: 8 to 16 pings
      wait_ping_started(0, dump_win[0].counted[7] + 3, 10);
      ctrl_write(1, 16, 1);
      wait_dumps(6, 60000, "config_change window before the 16-ping window");

      // During accumulation: 16 to 3 pings at scale 0
      wait_ping_started(0, dump_win[0].counted[7] + 4, 10);
      for (int p = 0; p < PAIRS; p++) gate_ping[p] = first_long - 1;
      ctrl_write(1, 3, 0);

      // Commit fine range steps with a slow phase while the long pings wait out the dump
      while (!failed && !dump_on) @(negedge v.clk);
      for (int p = 0; p < PAIRS; p++) begin
        next_set[p] = random_set(FINE_STEP, 0, 100);
        next_set[p].dp = 32'($urandom_range(0, 1 << 22));
        next_set[p].ddp = '0;
      end
      commit_sets(4'hF);
      resume_streams();
      wait_dumps(7, 60000, "config_change 16-ping window");
      check_window_config(8, 3, 16, 1);

      // During the long pings: 3 to 5 pings
      wait_ping_started(0, first_long + 1, 10);
      ctrl_write(1, 5, 2);
      wait_dumps(8, 200000, "config_change window at scale 0");
      check_power_window(first_long);
      wait_dumps(9, 60000, "config_change 5-ping window");
      check_window_config(3, 0, 5, 2);
    endtask

    // Check that the last dumped window took the long pings and the fine sets
    function void check_power_window(int first_long);
      if (failed) return;
      for (int p = 0; p < PAIRS; p++) begin
        pae_window w = dump_win[p];
        if (w.counted.size() != 3 || w.counted[0] != first_long)
          bench_fail($sformatf("bench: the window at scale 0 of pair %0d took pings %s, not %0d to %0d",
                               p, ping_list(w.counted), first_long, first_long + 2));
        foreach (w.segments[i])
          if (w.segments[i].set[0].dr != FINE_STEP)
            bench_fail($sformatf("bench: ping %0d of pair %0d took range step %08h, not %08h",
                                 w.segments[i].ping, p, w.segments[i].set[0].dr, FINE_STEP));
      end
      $display("[%0.1f ns] window at scale 0 checked: pings %s, %0d samples of pair 0",
               $realtime, ping_list(dump_win[0].counted), dump_win[0].samples);
    endfunction

    // Check the configurations the model gave the last two dumped windows
    task check_window_config(int pings0, int scale0, int pings1, int scale1);
      int n = window_pings_log.size();
      if (n < 2 || window_pings_log[n - 2] != pings0 || window_scale_log[n - 2] != scale0 ||
          window_pings_log[n - 1] != pings1 || window_scale_log[n - 1] != scale1)
        bench_fail($sformatf("bench: windows took %s pings and %s scales", ping_list(window_pings_log),
                             ping_list(window_scale_log)));
    endtask

    // Stops of the sync, then disables during accumulation, during a dump, in Sync and with the
    // pairs in Done, Drain and Run
    task test_disable();
      int dumps_before, top, first, last;
      realtime latency;
      bench_start();
      commit_random(4'hF, 32'h1_0000, 0, 900);
      stop_syncs();
      ctrl_write(1, 2, 2);
      void'(queue_pings(20, 96, 1000, 6));
      wait_dumps(dumps_done + 1, 40000, "disable first window");

      // Drop the window in accumulation
      wait_ping_started(0, dump_win[0].counted[1] + 1, 30);
      dumps_before = dumps_done;
      ctrl_write(0, 2, 2);
      wait_cycles(3000);
      if (dumps_done != dumps_before) bench_fail("a dump came after the window was dropped");
      ctrl_write(1, 2, 2);
      wait_dumps(dumps_done + 1, 40000, "disable window after re-enable");

      // Disable in the middle of a dump; it must complete
      while (!failed && !(dump_on && dump_beat >= 300)) @(negedge v.clk);
      dumps_before = dumps_done;
      ctrl_write(0, 2, 2);
      wait_dumps(dumps_before + 1, 20000, "disable dump after disable");
      wait_cycles(3000);
      if (dumps_done != dumps_before + 1) bench_fail("a dump came after the engine was disabled");
      ctrl_write(1, 2, 2);
      wait_dumps(dumps_done + 1, 40000, "disable window after the second re-enable");
      pause_streams(top);
      #(SETTLE_NS);
      check_flags("disable after the dump");
      check_discards("disable after the dump");

      // Disable with all four running between pings and measure its latency
      measured_disable(latency);
      drop_stimulus();
      resume_streams();

      // Disable with all four in Sync and no sample on offer
      ctrl_write(1, 2, 2);
      wait_ready(4'hF, 2000, "all four in Sync");
      wait_cycles(100);
      check_ready(4'hF, "all four in Sync");
      ctrl_write(0, 2, 2);
      check_ready(4'b0000, "after the disable in Sync");
      first = queue_pings(16, HOLD_PING_SAMPLES, 1000);

      // Enable with all four at a ping start, so that the ping after it opens the window
      dumps_before = dumps_done;
      ctrl_write(1, 2, 2);
      wait_dumps(dumps_before + 1, 60000, "disable window after the enable at a ping start");
      check_first_ping(first + 2, "the enable at a ping start");

      // Disable with pair 1 done, pair 0 draining and pairs 2 and 3 short of the window's last sample
      last = dump_win[0].counted[1] + 2;
      for (int p = 0; p < PAIRS; p++) if (p != 1) hold_last[p] = last;
      wait_held_back(4'b1101, last);
      while (!failed && closed_windows[1].size() == 0) @(negedge v.clk);
      wait_cycles(100);
      check_ready(4'b1101, "pair 1 done and the others running");
      dumps_before = dumps_done;
      ctrl_end = -1.0;
      fork
        release_last(0, latency - real'(DRAIN_LEAD) * period_ns);
      join_none
      ctrl_write(0, 2, 2);
      check_ready(4'b0000, "after the disable in Done, Drain and Run");
      for (int p = 0; p < PAIRS; p++) hold_last[p] = -1;
      ctrl_write(1, 2, 2);
      wait_dumps(dumps_before + 1, 60000, "disable window after Done, Drain and Run");
      check_first_ping(last + 3, "the disable in Done, Drain and Run");
      pause_streams(top);
      #(SETTLE_NS);
      check_flags("disable end");
      check_discards("disable end");
    endtask

    // Queue pings from ping first to ping last for pair p, without the first skip samples
    function void queue_from(int p, int first, int last, int len, int skip);
      for (int m = first; m <= last; m++) queue_ping(p, m, len, 1000);
      repeat (skip) void'(drive_queue[p].pop_front());
    endfunction

    // Stop the sync by a core reset and by a disable at each of three places, in random order
    task stop_syncs();
      int order [6] = '{0, 1, 2, 3, 4, 5};
      longint called, fell;
      int lead;

      // Measure the cycles from a disable's CTRL write to the streams stopping
      ctrl_write(1, 1, 2);
      wait_ready(4'hF, 2000, "all four in Sync before the stops");
      wait_cycles(20);
      fell = -1;
      fork
        begin
          while (!failed && smp_ready_q[0]) @(negedge v.clk);
          fell = cyc;
        end
      join_none
      called = cyc;
      ctrl_write(0, 1, 2);
      if (fell < 0) bench_fail("disable: smp0_ready did not fall in Sync");
      lead = int'(fell - called);
      $display("[%0.1f ns] a disable stops the streams %0d cycles after its CTRL write starts", $realtime, lead);
      wait_cycles(CLEAR_CYCLES + 64);

      order.shuffle();
      foreach (order[i]) begin
        stop_sync(i + 1, order[i] % 2 == 0, order[i] / 2, lead);
        if (failed) return;
      end
    endtask

    // Stop the sync of four streams that stand across one ping boundary, and check that all four
    // start their first window after the stop on the same ping. Pair x stands short of the
    // boundary and the others past it, so x holds first and is skipped, and the others hold a ping
    // later. The stop comes with x held before the first decision, with x just back in Sync after
    // its skip, or up to 24 cycles after the last of the others held
    task stop_sync(int number, bit reset, int place, int lead);
      int x = $urandom_range(0, PAIRS - 1);
      int len = $urandom_range(160, 280);
      int pings = $urandom_range(1, 3);
      int least = (!reset && place == 2) ? 12 : 2;
      int ahead = $urandom_range(least, 24);
      int past [PAIRS];
      int fewest = 24;
      int first = next_ping;
      int last = first + pings + (place == 2 ? 3 : 2);
      int lo, hi, target, taken, held;
      string where, offsets = "";
      longint call_cyc;

      // Place the streams with the engine stopped
      for (int p = 0; p < PAIRS; p++) begin
        past[p] = $urandom_range(least, 24);
        if (p == x) continue;
        if (past[p] < fewest) fewest = past[p];
        offsets = {offsets, $sformatf(" %0d", past[p])};
      end
      for (int p = 0; p < PAIRS; p++)
        if (p == x) queue_from(p, first, last, len, len - ahead);
        else queue_from(p, first + 1, last, len, past[p]);
      next_ping = last + 1;

      // Pick the samples each stream takes before the stop
      case (place)
        0: begin
          where = $sformatf("pair %0d held and the others in Sync, before the first decision", x);
          lo = ahead;
          hi = ahead + SKIP_CYCLES - 4;
        end
        1: begin
          where = $sformatf("pair %0d back in Sync just after its skip, the others in Sync", x);
          lo = ahead + SKIP_CYCLES + ARM_CYCLES;
          hi = lo + 24;
        end
        default: begin
          where = $sformatf("the others held and pair %0d in Sync", x);
          lo = len - fewest;
          hi = len + ahead - 1;
          if (hi > lo + 24) hi = lo + 24;
        end
      endcase

      // A reset waits out the enable's CFG_BUSY poll, which ends a few cycles after the streams resume
      target = reset ? $urandom_range(lo > 16 ? lo : 16, hi) : (lo + hi) / 2;
      $display("[%0.1f ns] stop %0d: pings of %0d samples from ping %0d, windows of %0d, pair %0d %0d samples short of a boundary and the others%s past it",
               $realtime, number, len, first, pings, x, ahead, offsets);

      // Enable, then stop after the target sample
      resume_cyc = -1;
      ctrl_write(1, pings, 2);
      while (!failed && resume_cyc < 0) @(negedge v.clk);
      call_cyc = resume_cyc + target - (reset ? 2 : lead);
      if (cyc >= call_cyc) begin
        bench_fail($sformatf("bench timing: stop %0d after %0d samples cannot be placed, %0d cycles are gone",
                             number, target, cyc - resume_cyc));
        return;
      end
      while (!failed && cyc < call_cyc) @(negedge v.clk);
      if (reset) begin
        held = $urandom_range(2, 20);
        core_reset_assert();
        repeat (held) @(posedge v.clk);
        taken = int'(last_take_cyc - resume_cyc + 1);
        watch_what = $sformatf("stop %0d, a core reset of %0d cycles after %0d samples with %s", number, held,
                               taken, where);
        start_watch(pings);
        release_core();
      end else begin
        ctrl_write(0, pings, 2);
        check_ready(4'b0000, $sformatf("after the disable of stop %0d", number));
        taken = int'(last_take_cyc - resume_cyc + 1);
        watch_what = $sformatf("stop %0d, a disable after %0d samples with %s", number, taken, where);
        start_watch(pings);
        wait_cycles(CLEAR_CYCLES + 64);
        ctrl_write(1, pings, 2);
      end
      $display("[%0.1f ns] %s", $realtime, watch_what);
      if (taken < lo || taken > hi) begin
        bench_fail($sformatf("bench timing: stop %0d came after %0d samples, outside %0d to %0d", number, taken,
                             lo, hi));
        return;
      end

      // Check the first window, then stop the streams for the next case
      wait_dumps(dumps_done + 1, 60000, $sformatf("first window after stop %0d", number));
      if (failed) return;
      ctrl_write(0, pings, 2);
      wait_cycles(CLEAR_CYCLES + 64);
      drop_stimulus();
    endtask

    // Watch the first windows at the ports from now on
    function void start_watch(int pings);
      first_watch = 1;
      watch_pings = pings;
      for (int p = 0; p < PAIRS; p++) begin
        last_seen[p] = -1;
        end_seen[p] = -1;
      end
    endfunction

    // Disable the running engine and measure the time from the CTRL write to smp0_ready falling
    task measured_disable(output realtime latency);
      int waited = 0;
      while (!failed && !(smp_ready_q[0] && smp_ready_q[1] && smp_ready_q[2] && smp_ready_q[3])) begin
        @(negedge v.clk);
        if (++waited > 60000) bench_fail("bench: the streams are not ready for the measured disable");
      end
      ready_fall = -1.0;
      fork
        begin
          while (!failed && v.smp_ready[0] === 1'b1) @(negedge v.clk);
          ready_fall = $realtime;
        end
      join_none
      ctrl_write(0, 2, 2);
      if (ready_fall < ctrl_end)
        bench_fail("disable: smp0_ready did not fall after the CTRL write that cleared ENABLE");
      latency = ready_fall - ctrl_end;
      $display("[%0.1f ns] disable reached smp0_ready %0d cycles after its CTRL write", $realtime,
               int'(latency / period_ns));
    endtask

    // Withdraw every queued sample while the engine is disabled
    function void drop_stimulus();
      for (int p = 0; p < PAIRS; p++) begin
        if (smp_ready_q[p]) bench_fail($sformatf("bench: stimulus dropped while smp%0d_ready is high", p));
        smp_valid[p] = 1'b0;
        drive_queue[p].delete();
        idle_left[p] = 0;
      end
    endfunction

    // Offer the held last sample of pair p at the given time after the next CTRL write
    task release_last(int p, realtime after);
      while (!failed && ctrl_end < 0) @(negedge v.clk);
      while (!failed && $realtime < ctrl_end + after) @(negedge v.clk);
      hold_last[p] = -1;
      $display("[%0.1f ns] pair %0d offers its last sample %0.1f ns after the CTRL write", $realtime, p,
               $realtime - ctrl_end);
    endtask

    // Wait until the given pairs hold back the last sample of a ping with nothing on offer
    task wait_held_back(logic [3:0] pairs, int ping);
      int waited = 0;
      forever begin
        bit all = 1;
        for (int p = 0; p < PAIRS; p++)
          if (pairs[p] && !(drive_queue[p].size() > 0 && drive_queue[p][0].last &&
                            drive_queue[p][0].ping == ping && !smp_valid[p]))
            all = 0;
        if (all || failed) break;
        @(negedge v.clk);
        if (++waited > 200000) bench_fail($sformatf("bench: pairs %04b never reached the end of ping %0d", pairs, ping));
      end
      wait_cycles(40);
    endtask

    task wait_ready(logic [3:0] expected, int timeout_cycles, string when);
      int waited = 0;
      while (!failed && {smp_ready_q[3], smp_ready_q[2], smp_ready_q[1], smp_ready_q[0]} != expected) begin
        @(negedge v.clk);
        if (++waited > timeout_cycles)
          bench_fail($sformatf("%s: smp_ready is not %04b after %0d cycles", when, expected, timeout_cycles));
      end
    endtask

    function void check_ready(logic [3:0] expected, string when);
      for (int p = 0; p < PAIRS; p++)
        if (smp_ready_q[p] != expected[p])
          bench_fail($sformatf("%s: smp%0d_ready is %0d, expected %0d", when, p, smp_ready_q[p], expected[p]));
    endfunction

    function void check_first_ping(int ping, string what);
      if (failed) return;
      if (dump_win[0].counted[0] != ping)
        bench_fail($sformatf("the first window after %s holds pings %s, not from ping %0d", what,
                             ping_list(dump_win[0].counted), ping));
      else
        $display("[%0.1f ns] the first window after %s starts on ping %0d", $realtime, what, ping);
    endfunction

    task finish_run();
      if (failed) return;
      $display("FIGURE cycles %0d", cyc);
      $display("[%0.1f ns] %0d AHB-Lite transfers, %0d ERROR responses, %0d dumps", $realtime,
               ahb.transfers, ahb.errors, dumps_done);
      $display("BENCH PASS");
      $finish;
    endtask

    // Start the monitors and run one test
    task run();
      fork
        tick_loop();
        ahb.engine();
      join_none
      $display("[%0.1f ns] test %s", $realtime, test_name);
      case (test_name)
        "workload":      test_workload();
        "mbist":         test_mbist();
        "core_reset":    test_core_reset();
        "fabric_reset":  test_fabric_reset();
        "commit_race":   test_commit_race();
        "mbist_entry":   test_mbist_entry();
        "backpressure":  test_backpressure();
        "registers":     begin
          test_registers();
          if ($test$plusargs("fault")) test_mbist_faults();
        end
        "edges":         test_edges();
        "skew":          test_skew();
        "config_change": test_config_change();
        "disable":       test_disable();
        default:         bench_fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask
  endclass

endpackage
