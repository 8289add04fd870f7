// =============================================================
// lct_bench_pkg.sv  Testbench models and configuration helpers
// =============================================================

`timescale 1ns/1ps

package lct_bench_pkg;

  // ===========================================================
  // Random numbers
  // ===========================================================

  // Own generator, so that both simulators draw the same stimulus
  // for a seed whatever their $urandom does.
  class bench_random;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h9e37_79b9;
      if (state == 0)
        state = 32'h1234_5678;
      repeat (8)
        void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    // uniform in lo .. hi
    function int range(int lo, int hi);
      bit [31:0] span;
      span = hi - lo + 1;
      return lo + int'(next() % span);
    endfunction
  endclass

  // ===========================================================
  // Configuration ring fields
  // ===========================================================

  class ring_config;
    bit       adapt_en;
    bit       adapt_force;
    int       lms_mu;
    int       cp_delay;
    int       freq_k;
    int       quant_shift;
    bit       search_en;
    int       pss_nid2;
    int       ssb_period;
    int       pss_threshold;
    int       lock_count;
    int       miss_limit;
    int       frame_offset;
    int       tdd_period;
    int       tdd_dl_len;
    bit [127:0] spare;

    function new();
      set_defaults();
    endfunction

    function void set_defaults();
      adapt_en      = 0;
      adapt_force   = 0;
      lms_mu        = 8;
      cp_delay      = 0;
      freq_k        = 0;
      quant_shift   = 14;
      search_en     = 0;
      pss_nid2      = 0;
      ssb_period    = 76800;
      pss_threshold = 1024;
      lock_count    = 3;
      miss_limit    = 3;
      frame_offset  = 0;
      tdd_period    = 7680;
      tdd_dl_len    = 0;
      spare         = '0;
    endfunction

    function ring_config copy();
      ring_config other;
      other = new();
      other.unpack(pack());
      return other;
    endfunction

    // unlisted bits ride in spare
    function bit [127:0] pack();
      bit [127:0] bits;
      bits          = spare & ~used_mask();
      bits[0]       = adapt_en;
      bits[1]       = adapt_force;
      bits[5:2]     = 4'(lms_mu);
      bits[13:6]    = 8'(cp_delay);
      bits[24:14]   = 11'(freq_k);
      bits[29:25]   = 5'(quant_shift);
      bits[32]      = search_en;
      bits[34:33]   = 2'(pss_nid2);
      bits[54:35]   = 20'(ssb_period);
      bits[67:55]   = 13'(pss_threshold);
      bits[70:68]   = 3'(lock_count);
      bits[73:71]   = 3'(miss_limit);
      bits[90:74]   = 17'(frame_offset);
      bits[107:91]  = 17'(tdd_period);
      bits[124:108] = 17'(tdd_dl_len);
      return bits;
    endfunction

    function void unpack(bit [127:0] bits);
      adapt_en      = bits[0];
      adapt_force   = bits[1];
      lms_mu        = int'(bits[5:2]);
      cp_delay      = int'(bits[13:6]);
      freq_k        = int'($signed(bits[24:14]));
      quant_shift   = int'(bits[29:25]);
      search_en     = bits[32];
      pss_nid2      = int'(bits[34:33]);
      ssb_period    = int'(bits[54:35]);
      pss_threshold = int'(bits[67:55]);
      lock_count    = int'(bits[70:68]);
      miss_limit    = int'(bits[73:71]);
      frame_offset  = int'(bits[90:74]);
      tdd_period    = int'(bits[107:91]);
      tdd_dl_len    = int'(bits[124:108]);
      spare         = bits & ~used_mask();
    endfunction

    static function bit [127:0] used_mask();
      bit [127:0] mask;
      mask = '0;
      mask[29:0]    = '1;
      mask[124:32]  = '1;
      return mask;
    endfunction

    // 0 and 1 read as 2
    function int lock_hits();
      return (lock_count < 2) ? 2 : lock_count;
    endfunction

    function int miss_count_limit();
      return (miss_limit == 0) ? 1 : miss_limit;
    endfunction

    function int nid2_reference();
      return (pss_nid2 == 3) ? 0 : pss_nid2;
    endfunction

    function string describe();
      return $sformatf("adapt %0d/%0d mu %0d delay %0d k %0d qs %0d search %0d nid2 %0d P %0d thr %0d lock %0d miss %0d fo %0d tdd %0d/%0d",
                       adapt_en, adapt_force, lms_mu, cp_delay, freq_k, quant_shift, search_en,
                       pss_nid2, ssb_period, pss_threshold, lock_count, miss_limit, frame_offset,
                       tdd_dl_len, tdd_period);
    endfunction
  endclass

  // ===========================================================
  // Status snapshot fields
  // ===========================================================

  typedef struct {
    bit ssb_lock;
    int ssb_pos;
    bit loop_valid;
    int loop_delay;
    int loop_mag;
    int est_state;
    bit hist_full;
    int res_sat_count;
    bit upper_zero;
  } status_fields;

  function automatic status_fields unpack_status(bit [127:0] bits);
    status_fields s;
    s.ssb_lock      = bits[0];
    s.ssb_pos       = int'(bits[20:1]);
    s.loop_valid    = bits[21];
    s.loop_delay    = int'(bits[28:22]);
    s.loop_mag      = int'(bits[41:29]);
    s.est_state     = int'(bits[43:42]);
    s.hist_full     = bits[44];
    s.res_sat_count = int'(bits[60:45]);
    s.upper_zero    = (bits[127:61] == '0);
    return s;
  endfunction

  // ===========================================================
  // PSS references
  // ===========================================================

  // References are built from the integer coefficients of z(t) on
  // the powers of exp(j 2 pi / 128), so that parts that are exactly
  // zero keep the sign +1 rather than a rounding error's.
  class pss_reference;
    bit negative_i[3][128];
    bit negative_q[3][128];
    real wave_i[3][128];
    real wave_q[3][128];

    function new();
      int x[127];
      int d[127];
      for (int nid2 = 0; nid2 < 3; nid2++) begin
        x[0] = 0; x[1] = 1; x[2] = 1; x[3] = 0;
        x[4] = 1; x[5] = 1; x[6] = 1;
        for (int i = 0; i < 120; i++)
          x[i + 7] = (x[i + 4] + x[i]) % 2;
        for (int n = 0; n < 127; n++)
          d[n] = 1 - 2 * x[(n + 43 * nid2) % 127];
        for (int t = 0; t < 128; t++)
          build_sample(nid2, t, d);
      end
    endfunction

    function void build_sample(int nid2, int t, int d[127]);
      int coefficient[128];
      bit real_zero;
      bit imag_zero;
      real re;
      real im;
      real angle;
      for (int e = 0; e < 128; e++)
        coefficient[e] = 0;
      re = 0.0;
      im = 0.0;
      for (int n = 0; n < 127; n++) begin
        int e;
        e = (((n - 63) * t) % 128 + 128) % 128;
        coefficient[e] += d[n];
        angle = 2.0 * 3.14159265358979323846 * real'(e) / 128.0;
        re += real'(d[n]) * $cos(angle);
        im += real'(d[n]) * $sin(angle);
      end

      // fold onto zeta^0 .. zeta^63 with zeta^64 = -1
      real_zero = 1;
      imag_zero = 1;
      for (int e = 0; e < 64; e++) begin
        int folded;
        int mirror;
        folded = coefficient[e] - coefficient[e + 64];
        if (e == 0)
          mirror = folded;
        else
          mirror = -(coefficient[64 - e] - coefficient[128 - e]);
        if (folded + mirror != 0)
          real_zero = 0;
        if (folded - mirror != 0)
          imag_zero = 0;
      end
      if (real_zero)
        re = 0.0;
      if (imag_zero)
        im = 0.0;
      negative_i[nid2][t] = (re < 0.0);
      negative_q[nid2][t] = (im < 0.0);
      wave_i[nid2][t] = re;
      wave_q[nid2][t] = im;
    endfunction
  endclass

  // ===========================================================
  // Canceller
  // ===========================================================

  localparam int MAX_TAPS = 12;

  function automatic int sat_range(longint value, int bits);
    longint top;
    top = (longint'(1) <<< (bits - 1)) - 1;
    if (value > top)
      return int'(top);
    if (value < -top - 1)
      return int'(-top - 1);
    return int'(value);
  endfunction

  // One hypothesis of the canceller's state. The bench keeps several,
  // for the tap count, the loop delay and the sample at which a
  // configuration or downlink change took effect, and drops those that
  // disagree with the residue at the pins.
  class canceller_state;
    int taps;
    int loop;
    int config_step;
    int gate_step;
    bit adapt_en;
    bit adapt_force;
    int lms_mu;
    int cp_delay;
    bit downlink;
    int delay_at[4];
    int delay_value[4];
    int w_i[MAX_TAPS];
    int w_q[MAX_TAPS];
    int tap_i[MAX_TAPS];
    int tap_q[MAX_TAPS];
    int update_i[8][MAX_TAPS];
    int update_q[8][MAX_TAPS];
    bit update_valid[8];
    bit last_saturated;

    function new(int tap_count, int loop_samples);
      taps = tap_count;
      loop = loop_samples;
      config_step = 0;
      gate_step = 0;
      adapt_en = 0;
      adapt_force = 0;
      lms_mu = 8;
      cp_delay = 0;
      downlink = 0;
      last_saturated = 0;
      for (int j = 0; j < 4; j++) begin
        delay_at[j] = -1;
        delay_value[j] = 0;
      end
      for (int k = 0; k < MAX_TAPS; k++) begin
        w_i[k] = 0;
        w_q[k] = 0;
        tap_i[k] = 0;
        tap_q[k] = 0;
      end
      for (int j = 0; j < 8; j++) begin
        update_valid[j] = 0;
        for (int k = 0; k < MAX_TAPS; k++) begin
          update_i[j][k] = 0;
          update_q[j][k] = 0;
        end
      end
    endfunction

    function canceller_state copy();
      canceller_state other;
      other = new(taps, loop);
      other.config_step = config_step;
      other.gate_step = gate_step;
      other.adapt_en = adapt_en;
      other.adapt_force = adapt_force;
      other.lms_mu = lms_mu;
      other.cp_delay = cp_delay;
      other.downlink = downlink;
      other.delay_at = delay_at;
      other.delay_value = delay_value;
      other.last_saturated = last_saturated;
      other.w_i = w_i;
      other.w_q = w_q;
      other.tap_i = tap_i;
      other.tap_q = tap_q;
      other.update_i = update_i;
      other.update_q = update_q;
      other.update_valid = update_valid;
      return other;
    endfunction

    function int signature();
      bit [31:0] h;
      h = 32'(taps * 131 + loop * 7 + config_step * 1009 + gate_step * 9176 + cp_delay * 31 +
              lms_mu * 17 + adapt_en * 3 + adapt_force * 5 + downlink * 11);
      for (int k = 0; k < MAX_TAPS; k++)
        h = (h ^ 32'(w_i[k]) ^ (32'(w_q[k]) << 7) ^ (32'(tap_i[k]) << 13) ^ (32'(tap_q[k]) << 19)) *
            32'h0100_0193;
      for (int j = 0; j < 8; j++)
        if (update_valid[j])
          h = (h ^ 32'(update_i[j][0]) ^ 32'(j)) * 32'h0100_0193;
      for (int j = 0; j < 4; j++)
        h = (h ^ 32'(delay_at[j])) * 32'h0100_0193;
      return int'(h);
    endfunction

    function bit same(canceller_state other);
      if (taps != other.taps || loop != other.loop)
        return 0;
      if (config_step != other.config_step || gate_step != other.gate_step)
        return 0;
      if (adapt_en != other.adapt_en || adapt_force != other.adapt_force ||
          lms_mu != other.lms_mu || cp_delay != other.cp_delay || downlink != other.downlink)
        return 0;
      for (int j = 0; j < 4; j++)
        if (delay_at[j] != other.delay_at[j] || delay_value[j] != other.delay_value[j])
          return 0;
      for (int k = 0; k < MAX_TAPS; k++)
        if (w_i[k] != other.w_i[k] || w_q[k] != other.w_q[k] ||
            tap_i[k] != other.tap_i[k] || tap_q[k] != other.tap_q[k])
          return 0;
      for (int j = 0; j < 8; j++) begin
        if (update_valid[j] != other.update_valid[j])
          return 0;
        if (update_valid[j])
          for (int k = 0; k < MAX_TAPS; k++)
            if (update_i[j][k] != other.update_i[j][k] || update_q[j][k] != other.update_q[j][k])
              return 0;
      end
      return 1;
    endfunction

    // coefficient 0 only, for messages
    function string describe();
      return $sformatf("taps %0d loop %0d w0 (%0d, %0d) mu %0d delay %0d adapt %0d/%0d dl %0d",
                       taps, loop, w_i[0], w_q[0], lms_mu, cp_delay, adapt_en, adapt_force,
                       downlink);
    endfunction

    // cp_delay of a new configuration reaches the read of c[n] a few
    // samples after its other fields reach the update
    function void schedule_delay(int at, int value);
      for (int j = 0; j < 4; j++)
        if (delay_at[j] < 0) begin
          delay_at[j] = at;
          delay_value[j] = value;
          return;
        end
      cp_delay = value;
    endfunction

    function void take_delay(int n);
      for (int j = 0; j < 4; j++)
        if (delay_at[j] >= 0 && delay_at[j] <= n) begin
          cp_delay = delay_value[j];
          delay_at[j] = -1;
        end
    endfunction

    // c is the delayed copy that enters the tap line with sample n
    function void step(int n, int c_i, int c_q, int rx_i, int rx_q,
                       output int e_i, output int e_q);
      longint sum_i;
      longint sum_q;
      longint y_i;
      longint y_q;
      int slot;
      int s_i;
      int s_q;

      for (int k = MAX_TAPS - 1; k > 0; k--) begin
        tap_i[k] = tap_i[k - 1];
        tap_q[k] = tap_q[k - 1];
      end
      tap_i[0] = c_i;
      tap_q[0] = c_q;

      // update from e[n - loop]
      slot = (n - loop) & 7;
      if (update_valid[slot]) begin
        for (int k = 0; k < taps; k++) begin
          w_i[k] = sat_range(longint'(w_i[k]) + update_i[slot][k], 24);
          w_q[k] = sat_range(longint'(w_q[k]) + update_q[slot][k], 24);
        end
        update_valid[slot] = 0;
      end

      sum_i = 0;
      sum_q = 0;
      for (int k = 0; k < taps; k++) begin
        longint wm_i;
        longint wm_q;
        wm_i = longint'(w_i[k] >>> 8);
        wm_q = longint'(w_q[k] >>> 8);
        sum_i += longint'(tap_i[k]) * wm_i - longint'(tap_q[k]) * wm_q;
        sum_q += longint'(tap_i[k]) * wm_q + longint'(tap_q[k]) * wm_i;
      end
      y_i = sum_i >>> 14;
      y_q = sum_q >>> 14;
      e_i = sat_range(longint'(rx_i) - y_i, 12);
      e_q = sat_range(longint'(rx_q) - y_q, 12);
      last_saturated = (e_i != longint'(rx_i) - y_i) || (e_q != longint'(rx_q) - y_q);

      slot = n & 7;
      update_valid[slot] = 0;
      if (adapt_en && (adapt_force || downlink)) begin
        s_i = (e_i >= 0) ? 1 : -1;
        s_q = (e_q >= 0) ? 1 : -1;
        for (int k = 0; k < taps; k++) begin
          int d_i;
          int d_q;
          d_i = s_i * tap_i[k] + s_q * tap_q[k];
          d_q = s_q * tap_i[k] - s_i * tap_q[k];
          update_i[slot][k] = (d_i * 1024) >>> lms_mu;
          update_q[slot][k] = (d_q * 1024) >>> lms_mu;
        end
        update_valid[slot] = 1;
      end
    endfunction
  endclass

  // A change whose edge of effect is known only to lie in a window of
  // time. kind 0 is a configuration reaching the sample domain, kind 1
  // the downlink state. An optional change may never arrive.
  class timed_change;
    int kind;
    bit optional;
    realtime earliest;
    realtime latest;
    bit adapt_en;
    bit adapt_force;
    int lms_mu;
    int cp_delay;
    bit downlink;
  endclass

  class canceller_tracker;
    canceller_state states[$];
    timed_change config_changes[$];
    timed_change gate_changes[$];
    int copy_i[512];
    int copy_q[512];
    int checked;
    int errors;
    int saturated;
    int most_states;
    realtime period;
    string last_error;

    function new(realtime cycle);
      checked = 0;
      errors = 0;
      saturated = 0;
      most_states = 0;
      period = cycle;
      last_error = "";
    endfunction

    // every even tap count from 6 to 12, each loop delay listed
    function void restart(int loops[$], ring_config start);
      states.delete();
      config_changes.delete();
      gate_changes.delete();
      saturated = 0;
      foreach (loops[j])
        for (int taps = 6; taps <= MAX_TAPS; taps += 2) begin
          canceller_state s;
          s = new(taps, loops[j]);
          s.adapt_en = start.adapt_en;
          s.adapt_force = start.adapt_force;
          s.lms_mu = start.lms_mu;
          s.cp_delay = start.cp_delay;
          states.push_back(s);
        end
      for (int j = 0; j < 512; j++) begin
        copy_i[j] = 0;
        copy_q[j] = 0;
      end
    endfunction

    function void add_config(realtime earliest, realtime latest, ring_config value,
                             bit optional = 0);
      timed_change change;
      change = new();
      change.kind = 0;
      change.optional = optional;
      change.earliest = earliest;
      change.latest = latest;
      change.adapt_en = value.adapt_en;
      change.adapt_force = value.adapt_force;
      change.lms_mu = value.lms_mu;
      change.cp_delay = value.cp_delay;
      config_changes.push_back(change);
    endfunction

    function void add_gate(realtime earliest, realtime latest, bit downlink);
      timed_change change;
      change = new();
      change.kind = 1;
      change.optional = 0;
      change.earliest = earliest;
      change.latest = latest;
      change.downlink = downlink;
      gate_changes.push_back(change);
    endfunction

    // A configuration copied at edge X acts on the update of e[n] when
    // e[n] is registered at or after X, and on c[m] when the cycle after
    // the sample cycle of m - 3, seven cycles before e[m], starts at or
    // after X. For the update at sample n the delay thus follows at n + 3
    // or n + 4 with the phase of X.
    function void apply_config(canceller_state s, timed_change change, int n, int delay_lag,
                               ref canceller_state out[$]);
      s.adapt_en = change.adapt_en;
      s.adapt_force = change.adapt_force;
      s.lms_mu = change.lms_mu;
      s.config_step++;
      s.schedule_delay(n + delay_lag, change.cp_delay);
    endfunction

    // successors of one state at sample n, registered at time 'at'
    function void expand(canceller_state s, int n, realtime at, ref canceller_state out[$]);
      canceller_state work[$];
      canceller_state next[$];
      work.push_back(s);

      // past their window, changes have acted
      foreach (work[j]) begin
        while (work[j].config_step < config_changes.size() &&
               config_changes[work[j].config_step].latest < at - 2.0 * period) begin
          if (config_changes[work[j].config_step].optional)
            work[j].config_step++;
          else
            apply_config(work[j], config_changes[work[j].config_step], n, 3, work);
        end
        while (work[j].gate_step < gate_changes.size() &&
               gate_changes[work[j].gate_step].latest < at - 2.0 * period) begin
          work[j].downlink = gate_changes[work[j].gate_step].downlink;
          work[j].gate_step++;
        end
      end

      // inside their window, both ways
      next = work;
      foreach (work[j]) begin
        if (work[j].config_step < config_changes.size() &&
            config_changes[work[j].config_step].earliest <= at) begin
          canceller_state early_delay;
          canceller_state late_delay;
          early_delay = work[j].copy();
          late_delay = work[j].copy();
          apply_config(early_delay, config_changes[early_delay.config_step], n, 3, next);
          apply_config(late_delay, config_changes[late_delay.config_step], n, 4, next);
          next.push_back(early_delay);
          next.push_back(late_delay);
        end
      end
      work = next;
      next = work;
      foreach (work[j]) begin
        if (work[j].gate_step < gate_changes.size() &&
            gate_changes[work[j].gate_step].earliest <= at) begin
          canceller_state gated;
          gated = work[j].copy();
          gated.downlink = gate_changes[gated.gate_step].downlink;
          gated.gate_step++;
          next.push_back(gated);
        end
      end
      foreach (next[j])
        out.push_back(next[j]);
    endfunction

    // A hidden sample (smp_valid low) steps every hypothesis unchecked.
    function bit observe(int n, realtime at, bit visible, int rx_i, int rx_q, int cp_i, int cp_q,
                         int res_i, int res_q, output int e_i, output int e_q);
      copy_i[n & 511] = cp_i;
      copy_q[n & 511] = cp_q;

      // one hypothesis and no change in reach: step it in place
      if (states.size() == 1 &&
          (states[0].config_step >= config_changes.size() ||
           config_changes[states[0].config_step].earliest > at) &&
          (states[0].gate_step >= gate_changes.size() ||
           gate_changes[states[0].gate_step].earliest > at)) begin
        canceller_state s;
        int source;
        int model_i;
        int model_q;
        s = states[0];
        s.take_delay(n);
        source = n - s.cp_delay - 3;
        s.step(n, (source >= 0) ? copy_i[source & 511] : 0, (source >= 0) ? copy_q[source & 511] : 0,
               rx_i, rx_q, model_i, model_q);
        e_i = visible ? res_i : model_i;
        e_q = visible ? res_q : model_q;
        if (!visible)
          return 1;
        checked++;
        if (model_i != res_i || model_q != res_q) begin
          errors++;
          last_error = $sformatf("sample %0d residue (%0d, %0d), expected (%0d, %0d) from rx (%0d, %0d) [%s]",
                                 n, res_i, res_q, model_i, model_q, rx_i, rx_q, s.describe());
          return 0;
        end
        if (s.last_saturated)
          saturated++;
        return 1;
      end
      return observe_all(n, at, visible, rx_i, rx_q, res_i, res_q, e_i, e_q);
    endfunction

    // Every hypothesis through the changes in reach. Its queues stand in
    // a function of their own, since the simulator builds a function's
    // queues at every call, and most residues take the path above.
    function bit observe_all(int n, realtime at, bit visible, int rx_i, int rx_q, int res_i, int res_q,
                             output int e_i, output int e_q);
      canceller_state candidates[$];
      canceller_state kept[$];
      canceller_state by_signature[int];
      int first_i;
      int first_q;
      string first_state;

      foreach (states[j])
        expand(states[j], n, at, candidates);

      first_state = "";
      first_i = 0;
      first_q = 0;
      foreach (candidates[j]) begin
        canceller_state s;
        int source;
        int c_i;
        int c_q;
        int model_i;
        int model_q;
        int key;
        s = candidates[j];
        s.take_delay(n);
        source = n - s.cp_delay - 3;
        c_i = (source >= 0) ? copy_i[source & 511] : 0;
        c_q = (source >= 0) ? copy_q[source & 511] : 0;
        s.step(n, c_i, c_q, rx_i, rx_q, model_i, model_q);
        if (j == 0) begin
          first_i = model_i;
          first_q = model_q;
        end
        if (visible && (model_i != res_i || model_q != res_q))
          continue;
        key = s.signature();
        if (by_signature.exists(key) && by_signature[key].same(s))
          continue;
        by_signature[key] = s;
        kept.push_back(s);
      end

      e_i = visible ? res_i : first_i;
      e_q = visible ? res_q : first_q;
      if (visible)
        checked++;
      if (kept.size() == 0) begin
        errors++;
        first_state = candidates[0].describe();
        last_error = $sformatf("sample %0d residue (%0d, %0d), expected (%0d, %0d) from rx (%0d, %0d) [%s]",
                               n, res_i, res_q, first_i, first_q, rx_i, rx_q, first_state);
        // carry on with the first hypothesis, forced to the pins
        states.delete();
        states.push_back(candidates[0]);
        return 0;
      end
      if (visible && kept[0].last_saturated)
        saturated++;
      if (kept.size() > most_states)
        most_states = kept.size();
      states = kept;
      return 1;
    endfunction

    function bit resolved(output int taps, output int loop);
      taps = states[0].taps;
      loop = states[0].loop;
      foreach (states[j])
        if (states[j].taps != taps || states[j].loop != loop)
          return 0;
      return 1;
    endfunction
  endclass

  // ===========================================================
  // Rotator, decimator and quantizer
  // ===========================================================

  function automatic int wrap22(longint value);
    bit [21:0] bits;
    bits = value[21:0];
    return int'($signed(bits));
  endfunction

  class decimator_model;
    int cosine[128];
    int sine[128];
    int freq_k;
    int quant_shift;
    longint n;
    longint accumulated;
    int a1[4];
    int a2[4];
    int a3[4];
    int u1[4];
    int u2[4];
    int u3[4];
    int last[4];

    function new();
      for (int j = 0; j < 128; j++) begin
        real angle;
        angle = 2.0 * 3.14159265358979323846 * real'(j) / 128.0;
        cosine[j] = round_half_away(511.0 * $cos(angle));
        sine[j] = round_half_away(511.0 * $sin(angle));
      end
      restart(0, 14);
    endfunction

    static function int round_half_away(real value);
      if (value >= 0.0)
        return int'($floor(value + 0.5));
      return -int'($floor(-value + 0.5));
    endfunction

    function void restart(int k, int shift);
      freq_k = k;
      quant_shift = shift;
      n = 0;
      accumulated = 0;
      for (int j = 0; j < 4; j++) begin
        a1[j] = 0;
        a2[j] = 0;
        a3[j] = 0;
        u1[j] = 0;
        u2[j] = 0;
        u3[j] = 0;
        last[j] = 0;
      end
    endfunction

    function int quantize(int v);
      int q;
      q = v >>> quant_shift;
      if (q > 7)
        q = 7;
      if (q < -8)
        q = -8;
      return q;
    endfunction

    // Takes input sample n. Returns 1 with the history sample
    // {copy q, copy i, residue q, residue i} after every eighth.
    function bit step(int e_i, int e_q, int cp_i, int cp_q, output bit [15:0] word);
      longint phase;
      int index;
      int x_i[4];
      int r[4];
      int c;
      int s;

      phase = accumulated;
      accumulated = (accumulated + longint'(freq_k)) & 2047;
      index = int'(phase >> 4);
      c = cosine[index];
      s = sine[index];
      r[0] = (e_i * c + e_q * s) >>> 9;
      r[1] = (e_q * c - e_i * s) >>> 9;
      r[2] = (cp_i * c + cp_q * s) >>> 9;
      r[3] = (cp_q * c - cp_i * s) >>> 9;

      for (int j = 0; j < 4; j++) begin
        a1[j] = wrap22(longint'(a1[j]) + r[j]);
        a2[j] = wrap22(longint'(a2[j]) + a1[j]);
        a3[j] = wrap22(longint'(a3[j]) + a2[j]);
      end

      word = '0;
      step = 0;
      if ((n & 7) == 7) begin
        for (int j = 0; j < 4; j++) begin
          int v;
          v = wrap22(longint'(a3[j]) - 3 * longint'(u1[j]) + 3 * longint'(u2[j]) - u3[j]);
          u3[j] = u2[j];
          u2[j] = u1[j];
          u1[j] = a3[j];
          last[j] = quantize(v);
        end
        word = {4'(last[3]), 4'(last[2]), 4'(last[1]), 4'(last[0])};
        step = 1;
      end
      n++;
    endfunction
  endclass

  // ===========================================================
  // Port events against predictions
  // ===========================================================

  // Predicted events carry the time of the output that caused them,
  // and an observed event must follow within the window. Optional
  // predictions cover changes whose time of effect is not defined.
  class event_matcher;
    string name;
    realtime early;
    realtime late;
    realtime predicted_time[$];
    longint predicted_value[$];
    bit predicted_optional[$];
    realtime observed_time[$];
    longint observed_value[$];
    int matched;
    real lag_low;
    real lag_high;
    string lag_text = "";

    function new(string label, realtime lead, realtime trail);
      name = label;
      early = lead;
      late = trail;
      matched = 0;
      lag_low = 0.0;
      lag_high = 0.0;
    endfunction

    realtime predicted_early[$];
    realtime predicted_late[$];

    function void predict(realtime at, longint value, bit optional = 0);
      predict_within(at, value, optional, early, late);
    endfunction

    bit predicted_timed[$];

    // an untimed prediction counts for the order but not for the lags
    function void predict_within(realtime at, longint value, bit optional, realtime lead,
                                 realtime trail, bit timed = 1);
      predicted_timed.push_back(timed);
      predicted_time.push_back(at);
      predicted_value.push_back(value);
      predicted_optional.push_back(optional);
      predicted_early.push_back(lead);
      predicted_late.push_back(trail);
    endfunction

    function void observe(realtime at, longint value);
      observed_time.push_back(at);
      observed_value.push_back(value);
    endfunction

    function bit fits(int p, int o);
      return observed_value[o] == predicted_value[p] &&
             observed_time[o] >= predicted_time[p] - predicted_early[p] &&
             observed_time[o] <= predicted_time[p] + predicted_late[p];
    endfunction

    function string listing();
      string text;
      text = "observed";
      foreach (observed_time[o])
        if (o < 16)
          text = {text, $sformatf(" %0d@%0.1f", observed_value[o], observed_time[o])};
      text = {text, "; predicted"};
      foreach (predicted_time[p])
        if (p < 16)
          text = {text, $sformatf(" %0d@%0.1f%s", predicted_value[p], predicted_time[p],
                                  predicted_optional[p] ? "?" : "")};
      return text;
    endfunction

    // Returns an empty string when every event matched.
    function string check(realtime finish);
      int p;
      p = 0;
      matched = 0;
      foreach (observed_time[o]) begin
        while (p < predicted_time.size() && !fits(p, o) &&
               (predicted_optional[p] || predicted_time[p] + predicted_late[p] < observed_time[o]))
          begin
            if (!predicted_optional[p])
              return $sformatf("%s: expected %0d at %0.1f ns, none seen", name,
                               predicted_value[p], predicted_time[p]);
            p++;
          end
        if (p >= predicted_time.size() || !fits(p, o))
          return $sformatf("%s: %0d at %0.1f ns, expected %s", name, observed_value[o],
                           observed_time[o],
                           (p < predicted_time.size()) ?
                             $sformatf("%0d at %0.1f ns", predicted_value[p], predicted_time[p]) :
                             "nothing");
        if (!predicted_optional[p] && predicted_timed[p]) begin
          real lag;
          lag = observed_time[o] - predicted_time[p];
          if (matched == 0 || lag < lag_low)
            lag_low = lag;
          if (matched == 0 || lag > lag_high)
            lag_high = lag;
          if (matched < 12)
            lag_text = {lag_text, $sformatf(" %0.1f@%0.1f", lag, observed_time[o])};
          matched++;
        end
        p++;
      end
      while (p < predicted_time.size()) begin
        if (!predicted_optional[p] && predicted_time[p] + predicted_late[p] < finish)
          return $sformatf("%s: expected %0d at %0.1f ns, none seen", name, predicted_value[p],
                           predicted_time[p]);
        p++;
      end
      return "";
    endfunction
  endclass

endpackage
