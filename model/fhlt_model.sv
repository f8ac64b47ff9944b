// Reference model of fhlt_core, written from the specification
`timescale 1ns/1ps

package fhlt_model_pkg;

  localparam int MAX_STREAMS = 8;
  localparam int PLACES      = 15;
  localparam int HIST_WORDS  = 512;

  localparam logic [39:0] INCR_RESET  = {8'd8, 32'h2355_5555};
  localparam logic [31:0] CORE_ID     = 32'h464C_5401;
  localparam logic [31:0] GUARD_RESET = 32'd131072;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // 64-bit nanoseconds above a 32-bit fraction
  typedef logic [95:0] tod_t;

  // CRC and signature layout

  function automatic logic [15:0] crc16_byte(logic [15:0] crc, logic [7:0] data);
    for (int i = 7; i >= 0; i--) begin
      logic feedback;
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc16(logic [111:0] head);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int b = 0; b < 14; b++)
      crc = crc16_byte(crc, head[111 - 8 * b -: 8]);
    return crc;
  endfunction

  function automatic logic [15:0] make_id(logic [1:0] epoch, logic [1:0] port, logic [2:0] stream,
                                          logic [8:0] tag);
    return {epoch, port, stream, tag};
  endfunction

  // byte 0 in bits 127:120
  function automatic logic [127:0] signature(logic [15:0] id, logic [31:0] seq, logic [63:0] stamp);
    logic [111:0] head;
    head = {id, seq, stamp};
    return {head, crc16(head)};
  endfunction

  function automatic int first_word(int offset);
    return 2 + offset / 8;
  endfunction

  function automatic int last_word(int offset);
    return 2 + (offset + 15) / 8;
  endfunction

  // Histogram bins

  function automatic int bins_per_stream(int streams);
    return (streams > 4) ? 64 : 128;
  endfunction

  function automatic int lat_bin(logic [31:0] latency, logic [4:0] base, int stream_bins);
    logic [31:0] v;
    int mantissa;
    int lead;
    int bin;
    mantissa = (stream_bins > 64) ? 3 : 2;
    v = latency >> base;
    if (v < (32'd1 << (mantissa + 1)))
      return int'(v);
    lead = 31;
    while (!v[lead])
      lead--;
    bin = (lead - mantissa + 1) * (1 << mantissa) + int'((v >> (lead - mantissa)) & ((1 << mantissa) - 1));
    return (bin > stream_bins - 1) ? stream_bins - 1 : bin;
  endfunction

  function automatic int floor_log2(logic [32:0] v);
    int lead;
    lead = 32;
    while (lead > 0 && !v[lead])
      lead--;
    return lead;
  endfunction

  function automatic int dv_bin(logic signed [31:0] d);
    logic [32:0] magnitude;
    if (d == 0)
      return 0;
    if (d > 0)
      return 1 + floor_log2({1'b0, d});
    magnitude = -{d[31], d};
    return 32 + floor_log2(magnitude);
  endfunction

  function automatic logic [31:0] add_sat32(logic [31:0] a, logic [31:0] b);
    logic [32:0] s;
    s = {1'b0, a} + {1'b0, b};
    return s[32] ? 32'hFFFF_FFFF : s[31:0];
  endfunction

  function automatic logic [15:0] inc_sat16(logic [15:0] a);
    return (a == 16'hFFFF) ? a : a + 16'd1;
  endfunction

  // Stream state

  typedef struct packed {
    logic        seq_valid;
    logic [31:0] expected;
    logic [31:0] window;
    logic        prev_valid;
    logic [31:0] prev;
    logic [31:0] lat_count;
    logic [31:0] lat_min;
    logic [31:0] lat_max;
    logic [63:0] lat_sum;
    logic [31:0] dv_count;
    logic [31:0] dv_min;
    logic [31:0] dv_max;
    logic [63:0] dv_sum;
    logic [31:0] seq_lost;
    logic [15:0] seq_late;
    logic [15:0] seq_dup;
    logic [15:0] seq_resync;
    logic [15:0] epoch_excl;
    logic [15:0] range_excl;
  } stream_t;

  function automatic stream_t stream_reset();
    stream_t s;
    s = '0;
    s.lat_min = 32'hFFFF_FFFF;
    s.dv_min  = 32'h7FFF_FFFF;
    s.dv_max  = 32'h8000_0000;
    return s;
  endfunction

  typedef enum int {SEQ_FIRST, SEQ_IN_ORDER, SEQ_GAP, SEQ_LATE, SEQ_DUP, SEQ_RESYNC} seq_case_e;

  function automatic seq_case_e seq_update(inout stream_t s, input logic [31:0] n);
    logic signed [31:0] d;
    int bit_index;
    int shift;
    if (!s.seq_valid) begin
      s.seq_valid = 1'b1;
      s.expected  = n + 32'd1;
      s.window    = 32'd1;
      return SEQ_FIRST;
    end
    d = n - s.expected;
    if (d == 0) begin
      s.expected = n + 32'd1;
      s.window   = (s.window << 1) | 32'd1;
      return SEQ_IN_ORDER;
    end
    if (d >= 1 && d <= 1023) begin
      s.seq_lost = add_sat32(s.seq_lost, d);
      shift      = int'(d) + 1;
      s.window   = (shift >= 32) ? 32'd1 : ((s.window << shift) | 32'd1);
      s.expected = n + 32'd1;
      return SEQ_GAP;
    end
    if (d >= -32 && d <= -1) begin
      bit_index = -int'(d) - 1;
      if (s.window[bit_index]) begin
        s.seq_dup = inc_sat16(s.seq_dup);
        return SEQ_DUP;
      end
      s.seq_late = inc_sat16(s.seq_late);
      if (s.seq_lost != 0)
        s.seq_lost = s.seq_lost - 32'd1;
      s.window[bit_index] = 1'b1;
      return SEQ_LATE;
    end
    s.seq_resync = inc_sat16(s.seq_resync);
    s.expected   = n + 32'd1;
    s.window     = 32'd1;
    return SEQ_RESYNC;
  endfunction

  typedef enum int {SIG_CRC, SIG_TAG, SIG_ID, SIG_DUP, SIG_EPOCH, SIG_RANGE, SIG_RECORDED} sig_result_e;

  typedef struct {
    sig_result_e result;
    int          stream;
    bit          seq_event;
    bit          lat_valid;
    logic [31:0] lat;
    bit          dv_valid;
    logic [31:0] dv;
  } outcome_t;

  // Everything after the CRC, tag and ID checks, for one stream
  function automatic void stream_record(inout stream_t s, input logic [15:0] id, input logic [31:0] n,
                                        input logic [63:0] stamp, input logic [63:0] arrival,
                                        input logic [1:0] arrival_epoch, inout outcome_t o);
    seq_case_e sc;
    logic [63:0] latency;
    logic signed [32:0] diff;
    logic [31:0] d;
    sc = seq_update(s, n);
    o.seq_event = (sc == SEQ_GAP || sc == SEQ_LATE || sc == SEQ_DUP || sc == SEQ_RESYNC);
    if (sc == SEQ_DUP) begin
      o.result = SIG_DUP;
      return;
    end
    if (id[15:14] != arrival_epoch) begin
      s.epoch_excl = inc_sat16(s.epoch_excl);
      s.prev_valid = 1'b0;
      o.result = SIG_EPOCH;
      return;
    end
    latency = arrival - stamp;
    if (latency[63:32] != 32'd0) begin
      s.range_excl = inc_sat16(s.range_excl);
      s.prev_valid = 1'b0;
      o.result = SIG_RANGE;
      return;
    end
    o.result    = SIG_RECORDED;
    o.lat_valid = 1'b1;
    o.lat       = latency[31:0];
    s.lat_count = add_sat32(s.lat_count, 32'd1);
    if (o.lat < s.lat_min) s.lat_min = o.lat;
    if (o.lat > s.lat_max) s.lat_max = o.lat;
    s.lat_sum = s.lat_sum + {32'd0, o.lat};
    if (s.prev_valid) begin
      diff = $signed({1'b0, o.lat}) - $signed({1'b0, s.prev});
      if (diff > 33'sd2147483647)
        d = 32'h7FFF_FFFF;
      else if (diff < -33'sd2147483648)
        d = 32'h8000_0000;
      else
        d = diff[31:0];
      o.dv_valid = 1'b1;
      o.dv       = d;
      s.dv_count = add_sat32(s.dv_count, 32'd1);
      if ($signed(d) < $signed(s.dv_min)) s.dv_min = d;
      if ($signed(d) > $signed(s.dv_max)) s.dv_max = d;
      s.dv_sum = s.dv_sum + {{32{d[31]}}, d};
    end
    s.prev       = o.lat;
    s.prev_valid = 1'b1;
  endfunction

  // Read value of stream block register index 0..15
  function automatic logic [31:0] stream_value(stream_t s, int index, logic [31:0] latch);
    case (index)
      0:  return s.lat_count;
      1:  return s.lat_min;
      2:  return s.lat_max;
      3:  return s.lat_sum[31:0];
      4:  return latch;
      5:  return s.dv_count;
      6:  return s.dv_min;
      7:  return s.dv_max;
      8:  return s.dv_sum[31:0];
      9:  return latch;
      10: return s.seq_lost;
      11: return {16'd0, s.seq_late};
      12: return {16'd0, s.seq_dup};
      13: return {16'd0, s.seq_resync};
      14: return {16'd0, s.epoch_excl};
      default: return {16'd0, s.range_excl};
    endcase
  endfunction

  // Time of day

  typedef struct {
    longint      start;
    tod_t        value;
    logic [39:0] incr;
    logic [1:0]  epoch;
  } segment_t;

  class tod_model;
    segment_t    segments[$];
    bit          pending;
    bit          pending_step;
    bit          pending_rate;
    logic [63:0] pending_offset;
    logic [39:0] pending_incr;
    longint      candidates[$];
    longint      pending_lo;
    longint      pending_hi;
    logic [31:0] pending_guard;
    longint      last_step;
    longint      guard_end;

    function new();
      restart(-1000);
    endfunction

    // A(release + 3 + k) = k * INCR_RESET
    function void restart(longint release_cycle);
      segment_t s;
      s.start = release_cycle + 3;
      s.value = '0;
      s.incr  = INCR_RESET;
      s.epoch = 2'd0;
      segments.delete();
      segments.push_back(s);
      pending = 0;
      candidates.delete();
      last_step = -1;
      guard_end = -1;
    endfunction

    function int segment_at(longint c);
      for (int i = segments.size() - 1; i >= 0; i--)
        if (segments[i].start <= c)
          return i;
      return -1;
    endfunction

    function void committed(longint c, output tod_t value, output logic [1:0] epoch);
      int i;
      i = segment_at(c);
      if (i < 0) begin
        value = '0;
        epoch = 2'd0;
        return;
      end
      value = segments[i].value + tod_t'(c - segments[i].start) * tod_t'(segments[i].incr);
      epoch = segments[i].epoch;
    endfunction

    function logic [39:0] incr_at(longint c);
      int i;
      i = segment_at(c);
      return (i < 0) ? INCR_RESET : segments[i].incr;
    endfunction

    // The pending change first shows in cycle at
    function void changed(longint c, longint at, output tod_t value, output logic [1:0] epoch);
      tod_t base;
      logic [1:0] base_epoch;
      logic [39:0] incr;
      if (c < at) begin
        committed(c, value, epoch);
        return;
      end
      if (pending_rate) begin
        committed(at - 1, base, base_epoch);
        base = base + tod_t'(pending_incr);
        incr = pending_incr;
      end else begin
        committed(at, base, base_epoch);
        incr = incr_at(at);
      end
      if (pending_step) begin
        base = base + {pending_offset, 32'd0};
        base_epoch = base_epoch + 2'd1;
      end
      value = base + tod_t'(c - at) * tod_t'(incr);
      epoch = base_epoch;
    endfunction

    function int count();
      return pending ? candidates.size() : 1;
    endfunction

    function void at_candidate(longint c, int k, output tod_t value, output logic [1:0] epoch);
      if (!pending)
        committed(c, value, epoch);
      else
        changed(c, candidates[k], value, epoch);
    endfunction

    // Nanoseconds and epoch of cycle c when every open candidate agrees on them
    function bit settled(longint c, output logic [63:0] ns, output logic [1:0] epoch);
      tod_t v;
      logic [1:0] e;
      committed(c, v, e);
      ns = v[95:32];
      epoch = e;
      if (!pending || c < pending_lo)
        return 1;
      for (int k = 0; k < candidates.size(); k++) begin
        changed(c, candidates[k], v, e);
        if (k == 0) begin
          ns = v[95:32];
          epoch = e;
        end else if (v[95:32] != ns || e != epoch) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function void request(bit step, bit rate, logic [63:0] offset, logic [39:0] incr,
                          logic [31:0] guard, longint lo, longint hi);
      pending        = 1;
      pending_step   = step;
      pending_rate   = rate;
      pending_offset = offset;
      pending_incr   = incr;
      pending_guard  = guard;
      pending_lo     = lo;
      pending_hi     = hi;
      candidates.delete();
      for (longint c = lo; c <= hi; c++)
        candidates.push_back(c);
    endfunction

    function void keep(bit keep_flags[$]);
      longint left[$];
      for (int k = 0; k < candidates.size(); k++)
        if (keep_flags[k])
          left.push_back(candidates[k]);
      candidates = left;
    endfunction

    function void commit();
      segment_t s;
      longint at;
      at = candidates[0];
      changed(at, at, s.value, s.epoch);
      s.start = at;
      s.incr  = pending_rate ? pending_incr : incr_at(at);
      segments.push_back(s);
      if (pending_step) begin
        last_step = at;
        guard_end = at + longint'(pending_guard);
      end
      pending = 0;
      candidates.delete();
    endfunction
  endclass

  // One port

  typedef struct {
    int          offset;
    logic [13:0] id_low;
    logic [31:0] seq;
    longint      pin_cycle;
  } tx_sig_t;

  // A txo word before its stamps are filled in
  typedef struct {
    logic [63:0] data;
    logic        valid;
    logic        sof;
    int          word;
    int          count;
    tx_sig_t     sig0;
    tx_sig_t     sig1;
  } tx_out_t;

  typedef struct {
    logic [127:0] bytes;
    longint       arrival;
    longint       done;
  } rx_rec_t;

  class port_model;
    int          index;
    int          streams;
    int          stream_bins;

    logic [2:0]  ctrl;
    logic [8:0]  tx_tag;
    logic [8:0]  rx_tag;
    logic [4:0]  hist_base;
    logic [5:0]  irq_status;
    logic [5:0]  irq_enable;
    logic [31:0] crc_errors;
    logic [31:0] tag_errors;
    logic [31:0] id_errors;
    logic [15:0] tx_place [PLACES];
    logic [15:0] rx_place [PLACES];
    logic [31:0] tx_seq [MAX_STREAMS];
    logic [31:0] sum_latch;
    stream_t     stream [MAX_STREAMS];
    logic [31:0] lat_hist [HIST_WORDS];
    logic [31:0] dv_hist [HIST_WORDS];
    bit          hist_ready;

    // TX tracker
    bit          tx_locked;
    int          tx_count;
    logic [15:0] tx_shadow [PLACES];
    bit          tx_shadow_en;
    tx_sig_t     tx_active[$];

    // RX tracker
    bit          rx_locked;
    int          rx_count;
    logic [15:0] rx_shadow [PLACES];
    bit          rx_shadow_en;
    bit          rx_collecting [PLACES];
    bit          rx_accept [PLACES];
    longint      rx_arrival [PLACES];
    logic [127:0] rx_bytes [PLACES];
    rx_rec_t     rx_queue[$];

    // counts for the figures
    longint      sigs_sent;
    longint      sigs_sent_stream [MAX_STREAMS];
    longint      frames_sent;
    longint      sigs_recorded;

    // STATS_CLEAR in flight, one state per possible cut
    bit          cut_open;
    longint      cut_lo;
    longint      cut_hi;
    logic [7:0]  cut_mask;
    stream_t     cut_states [MAX_STREAMS][$];
    int          cut_owner [MAX_STREAMS][$];
    int          cut_addr [MAX_STREAMS][$];
    int          cut_delta [MAX_STREAMS][$];
    logic [5:0]  cut_irq [MAX_STREAMS][$];

    function new(int port);
      index = port;
      streams = MAX_STREAMS;
      stream_bins = bins_per_stream(streams);
      sigs_sent = 0;
      frames_sent = 0;
      sigs_recorded = 0;
      for (int s = 0; s < MAX_STREAMS; s++)
        sigs_sent_stream[s] = 0;
      cut_open = 0;
      reset();
    endfunction

    function void reset();
      ctrl       = '0;
      tx_tag     = '0;
      rx_tag     = '0;
      hist_base  = '0;
      irq_status = '0;
      irq_enable = '0;
      crc_errors = '0;
      tag_errors = '0;
      id_errors  = '0;
      sum_latch  = '0;
      for (int p = 0; p < PLACES; p++) begin
        tx_place[p]  = '0;
        rx_place[p]  = '0;
        tx_shadow[p] = '0;
        rx_shadow[p] = '0;
        rx_collecting[p] = 0;
      end
      for (int s = 0; s < MAX_STREAMS; s++) begin
        tx_seq[s] = '0;
        stream[s] = stream_reset();
        cut_forget(s);
      end
      for (int i = 0; i < HIST_WORDS; i++) begin
        lat_hist[i] = '0;
        dv_hist[i]  = '0;
      end
      hist_ready   = 0;
      tx_locked    = 0;
      tx_count     = 0;
      tx_shadow_en = 0;
      tx_active.delete();
      rx_locked    = 0;
      rx_count     = 0;
      rx_shadow_en = 0;
      rx_queue.delete();
      cut_open     = 0;
    endfunction

    function bit irq_level();
      return |(irq_status & irq_enable);
    endfunction

    // TX path, one word at the cycle it is on the txo pins
    function void tx_word(longint pin_cycle, logic [63:0] data, logic valid, logic sof, output tx_out_t o);
      tx_sig_t s;
      tx_sig_t left[$];
      o.data  = data;
      o.valid = valid;
      o.sof   = sof;
      o.word  = 0;
      o.count = 0;
      if (!valid)
        return;
      if (sof) begin
        tx_locked    = 1;
        tx_count     = 0;
        tx_shadow    = tx_place;
        tx_shadow_en = ctrl[0];
        tx_active.delete();
        frames_sent++;
      end else if (tx_locked) begin
        tx_count = (tx_count + 1) % 32;
        if (tx_count == 0)
          tx_active.delete();
      end
      if (!tx_locked)
        return;
      o.word = tx_count;
      if (tx_shadow_en && tx_count >= 2)
        for (int p = 0; p < PLACES; p++)
          if (tx_shadow[p][0] && first_word(int'(tx_shadow[p][15:8])) == tx_count) begin
            s.offset    = int'(tx_shadow[p][15:8]);
            s.id_low    = {index[1:0], tx_shadow[p][6:4], tx_tag};
            s.seq       = tx_seq[tx_shadow[p][6:4]];
            s.pin_cycle = pin_cycle;
            tx_seq[tx_shadow[p][6:4]] = s.seq + 32'd1;
            tx_active.push_back(s);
            sigs_sent++;
            sigs_sent_stream[tx_shadow[p][6:4]]++;
          end
      foreach (tx_active[i]) begin
        if (o.count == 0)
          o.sig0 = tx_active[i];
        else
          o.sig1 = tx_active[i];
        o.count++;
        if (last_word(tx_active[i].offset) != tx_count)
          left.push_back(tx_active[i]);
      end
      tx_active = left;
    endfunction

    function logic [63:0] tx_render(tx_out_t o, tod_model tod, int candidate);
      logic [63:0] d;
      tx_sig_t s;
      tod_t v;
      logic [1:0] e;
      logic [127:0] sig;
      int pb;
      d = o.data;
      for (int i = 0; i < o.count; i++) begin
        s = (i == 0) ? o.sig0 : o.sig1;
        tod.at_candidate(s.pin_cycle - 4, candidate, v, e);
        sig = signature({e, s.id_low}, s.seq, v[95:32]);
        for (int b = 0; b < 16; b++) begin
          pb = s.offset + b;
          if (2 + pb / 8 == o.word)
            d[8 * (pb % 8) +: 8] = sig[127 - 8 * b -: 8];
        end
      end
      return d;
    endfunction

    // RX path, one word at the cycle it is on the rxi pins
    function void rx_word(longint c, logic [63:0] data, logic valid, logic sof);
      int offset;
      int pb;
      rx_rec_t r;
      if (!valid)
        return;
      if (sof) begin
        rx_locked    = 1;
        rx_count     = 0;
        rx_shadow    = rx_place;
        rx_shadow_en = ctrl[1];
        for (int p = 0; p < PLACES; p++)
          rx_collecting[p] = 0;
      end else if (rx_locked) begin
        rx_count = (rx_count + 1) % 32;
        if (rx_count == 0)
          for (int p = 0; p < PLACES; p++)
            rx_collecting[p] = 0;
      end
      if (!rx_locked || !rx_shadow_en || rx_count < 2)
        return;
      for (int p = 0; p < PLACES; p++) begin
        if (!rx_shadow[p][0])
          continue;
        offset = int'(rx_shadow[p][15:8]);
        if (rx_count == first_word(offset)) begin
          rx_collecting[p] = 1;
          rx_accept[p]     = hist_ready;
          rx_arrival[p]    = c;
          rx_bytes[p]      = '0;
        end
        if (!rx_collecting[p])
          continue;
        for (int b = 0; b < 16; b++) begin
          pb = offset + b;
          if (2 + pb / 8 == rx_count)
            rx_bytes[p][127 - 8 * b -: 8] = data[8 * (pb % 8) +: 8];
        end
        if (rx_count == last_word(offset)) begin
          rx_collecting[p] = 0;
          if (rx_accept[p]) begin
            r.bytes   = rx_bytes[p];
            r.arrival = rx_arrival[p];
            r.done    = c;
            rx_queue.push_back(r);
          end
        end
      end
    endfunction

    function void hist_hit(bit dv_bank, int addr);
      if (dv_bank) begin
        if (dv_hist[addr] == 32'hFFFF_FFFF) irq_status[5] = 1'b1;
        else dv_hist[addr]++;
      end else begin
        if (lat_hist[addr] == 32'hFFFF_FFFF) irq_status[5] = 1'b1;
        else lat_hist[addr]++;
      end
    endfunction

    function void rx_process(rx_rec_t r, logic [63:0] arrival, logic [1:0] arrival_epoch, output outcome_t o);
      logic [15:0] id;
      logic [31:0] n;
      logic [63:0] stamp;
      int s;
      id    = r.bytes[127:112];
      n     = r.bytes[111:80];
      stamp = r.bytes[79:16];
      o = '{result: SIG_CRC, stream: 0, seq_event: 0, lat_valid: 0, lat: 0, dv_valid: 0, dv: 0};
      if (crc16(r.bytes[127:16]) != r.bytes[15:0]) begin
        crc_errors = add_sat32(crc_errors, 32'd1);
        irq_status[0] = 1'b1;
        return;
      end
      if (id[8:0] != rx_tag) begin
        o.result = SIG_TAG;
        tag_errors = add_sat32(tag_errors, 32'd1);
        irq_status[1] = 1'b1;
        return;
      end
      if (int'(id[11:9]) >= streams) begin
        o.result = SIG_ID;
        id_errors = add_sat32(id_errors, 32'd1);
        irq_status[2] = 1'b1;
        return;
      end
      s = int'(id[11:9]);
      o.stream = s;
      stream_record(stream[s], id, n, stamp, arrival, arrival_epoch, o);
      if (cut_states[s].size() > 0)
        cut_follow(s, r.done, id, n, stamp, arrival, arrival_epoch, o);
      if (cut_states[s].size() == 0) begin
        if (o.seq_event) irq_status[3] = 1'b1;
        if (o.result == SIG_EPOCH || o.result == SIG_RANGE) irq_status[4] = 1'b1;
      end
      if (o.lat_valid) begin
        sigs_recorded++;
        hist_hit(0, s * stream_bins + lat_bin(o.lat, hist_base, stream_bins));
      end
      if (o.dv_valid)
        hist_hit(1, s * stream_bins + dv_bin(o.dv));
    endfunction

    function void rx_drain(tod_model tod);
      logic [63:0] ns;
      logic [1:0] e;
      outcome_t o;
      while (rx_queue.size() > 0) begin
        if (!tod.settled(rx_queue[0].arrival - 4, ns, e))
          break;
        rx_process(rx_queue[0], ns, e, o);
        void'(rx_queue.pop_front());
      end
    endfunction

    // STATS_CLEAR that meets records in flight

    function void cut_start(logic [7:0] mask, longint lo, longint hi);
      cut_open = 1;
      cut_mask = mask;
      cut_lo   = lo;
      cut_hi   = hi;
      for (int s = 0; s < streams; s++) begin
        cut_forget(s);
        if (mask[s]) begin
          cut_states[s].push_back(stream_reset());
          cut_irq[s].push_back('0);
        end
      end
    endfunction

    function void cut_forget(int s);
      cut_states[s].delete();
      cut_owner[s].delete();
      cut_addr[s].delete();
      cut_delta[s].delete();
      cut_irq[s].delete();
    endfunction

    // bank in bit 16 of the address
    function void cut_note(int s, int k, int addr, int delta);
      cut_owner[s].push_back(k);
      cut_addr[s].push_back(addr);
      cut_delta[s].push_back(delta);
    endfunction

    // Histogram hits follow the uncleared state, and each cut keeps the corrections it needs
    function void cut_follow(int s, longint done, logic [15:0] id, logic [31:0] n, logic [63:0] stamp,
                             logic [63:0] arrival, logic [1:0] arrival_epoch, outcome_t main);
      outcome_t o;
      int bin_main;
      int bin_cut;
      if (!cut_mask[s])
        return;
      for (int k = 0; k < cut_states[s].size(); k++) begin
        o = '{result: SIG_CRC, stream: s, seq_event: 0, lat_valid: 0, lat: 0, dv_valid: 0, dv: 0};
        stream_record(cut_states[s][k], id, n, stamp, arrival, arrival_epoch, o);
        if (o.seq_event) cut_irq[s][k][3] = 1'b1;
        if (o.result == SIG_EPOCH || o.result == SIG_RANGE) cut_irq[s][k][4] = 1'b1;
        bin_main = s * stream_bins + lat_bin(main.lat, hist_base, stream_bins);
        bin_cut  = s * stream_bins + lat_bin(o.lat, hist_base, stream_bins);
        if (main.lat_valid && !(o.lat_valid && bin_cut == bin_main)) cut_note(s, k, bin_main, -1);
        if (o.lat_valid && !(main.lat_valid && bin_cut == bin_main)) cut_note(s, k, bin_cut, 1);
        bin_main = (1 << 16) + s * stream_bins + dv_bin(main.dv);
        bin_cut  = (1 << 16) + s * stream_bins + dv_bin(o.dv);
        if (main.dv_valid && !(o.dv_valid && bin_cut == bin_main)) cut_note(s, k, bin_main, -1);
        if (o.dv_valid && !(main.dv_valid && bin_cut == bin_main)) cut_note(s, k, bin_cut, 1);
      end
      if (cut_open && done >= cut_lo && done <= cut_hi) begin
        cut_states[s].push_back(stream_reset());
        cut_irq[s].push_back('0);
      end
    endfunction

    // The read-out picked cut k of stream s
    function void cut_take(int s, int k);
      int addr;
      stream[s] = cut_states[s][k];
      irq_status = irq_status | cut_irq[s][k];
      foreach (cut_owner[s][i])
        if (cut_owner[s][i] == k) begin
          addr = cut_addr[s][i] & 16'hFFFF;
          if (cut_addr[s][i] >> 16)
            dv_hist[addr] = dv_hist[addr] + cut_delta[s][i];
          else
            lat_hist[addr] = lat_hist[addr] + cut_delta[s][i];
        end
      cut_forget(s);
    endfunction

    function void cut_close(longint now);
      if (cut_open && now > cut_hi)
        cut_open = 0;
    endfunction

    // Register map of the port window, offsets in bytes

    function bit placement_ok(bit tx, int p, logic [15:0] value);
      logic [15:0] other;
      int a;
      int b;
      if (!value[0])
        return 1;
      if (value[15:8] > 8'd224)
        return 0;
      if (tx && int'(value[6:4]) >= streams)
        return 0;
      a = int'(value[15:8]);
      for (int q = 0; q < PLACES; q++) begin
        if (q == p)
          continue;
        other = tx ? tx_place[q] : rx_place[q];
        if (!other[0])
          continue;
        b = int'(other[15:8]);
        if (a < b + 16 && b < a + 16)
          return 0;
      end
      return 1;
    endfunction

    function bit mapped(int offset);
      if (offset < 16'h030) return 1;
      if (offset >= 16'h040 && offset < 16'h040 + 4 * PLACES) return 1;
      if (offset >= 16'h080 && offset < 16'h080 + 4 * PLACES) return 1;
      if (offset >= 16'h0C0 && offset < 16'h0C0 + 4 * streams) return 1;
      if (offset >= 16'h100 && offset < 16'h100 + 16'h40 * streams) return 1;
      if (offset >= 16'h1000 && offset < 16'h2000) return 1;
      return 0;
    endfunction

    function void read(int offset, bit effect, output logic [31:0] value, output logic [1:0] resp);
      int s;
      int i;
      value = '0;
      resp  = OKAY;
      if (!mapped(offset)) begin
        resp = SLVERR;
        return;
      end
      if (offset >= 16'h1000) begin
        if (!hist_ready) begin
          resp = SLVERR;
          return;
        end
        i = (offset & 16'h7FF) / 4;
        if (offset < 16'h1800) begin
          value = lat_hist[i];
          if (effect && ctrl[2]) lat_hist[i] = '0;
        end else begin
          value = dv_hist[i];
          if (effect && ctrl[2]) dv_hist[i] = '0;
        end
        return;
      end
      if (offset >= 16'h100) begin
        s = (offset - 16'h100) / 16'h40;
        i = ((offset - 16'h100) % 16'h40) / 4;
        value = stream_value(stream[s], i, sum_latch);
        if (effect && i == 3) sum_latch = stream[s].lat_sum[63:32];
        if (effect && i == 8) sum_latch = stream[s].dv_sum[63:32];
        return;
      end
      if (offset >= 16'h0C0) begin
        value = tx_seq[(offset - 16'h0C0) / 4];
        return;
      end
      if (offset >= 16'h080) begin
        value = {16'd0, rx_place[(offset - 16'h080) / 4]};
        return;
      end
      if (offset >= 16'h040) begin
        value = {16'd0, tx_place[(offset - 16'h040) / 4]};
        return;
      end
      case (offset)
        16'h000: value = {20'd0, 4'(streams), 6'd0, index[1:0]};
        16'h004: value = {29'd0, ctrl};
        16'h008: value = {29'd0, rx_locked, tx_locked, hist_ready};
        16'h00C: value = {23'd0, tx_tag};
        16'h010: value = {23'd0, rx_tag};
        16'h014: value = {27'd0, hist_base};
        16'h018: value = {26'd0, irq_status};
        16'h01C: value = {26'd0, irq_enable};
        16'h020: value = crc_errors;
        16'h024: value = tag_errors;
        16'h028: value = id_errors;
        default: value = '0;
      endcase
    endfunction

    // Response of a full-strobe write
    function logic [1:0] write_resp(int offset, logic [31:0] data);
      int p;
      if (!mapped(offset))
        return SLVERR;
      if (offset >= 16'h1000)
        return hist_ready ? OKAY : SLVERR;
      if (offset >= 16'h040 && offset < 16'h040 + 4 * PLACES) begin
        p = (offset - 16'h040) / 4;
        return placement_ok(1, p, data[15:0] & 16'hFF71) ? OKAY : SLVERR;
      end
      if (offset >= 16'h080 && offset < 16'h080 + 4 * PLACES) begin
        p = (offset - 16'h080) / 4;
        return placement_ok(0, p, data[15:0] & 16'hFF01) ? OKAY : SLVERR;
      end
      return OKAY;
    endfunction

    function void write(int offset, logic [31:0] data);
      int i;
      if (offset >= 16'h1000) begin
        i = (offset & 16'h7FF) / 4;
        if (offset < 16'h1800) lat_hist[i] = data;
        else dv_hist[i] = data;
        return;
      end
      if (offset >= 16'h0C0 && offset < 16'h0C0 + 4 * streams) begin
        tx_seq[(offset - 16'h0C0) / 4] = data;
        return;
      end
      if (offset >= 16'h080 && offset < 16'h080 + 4 * PLACES) begin
        rx_place[(offset - 16'h080) / 4] = data[15:0] & 16'hFF01;
        return;
      end
      if (offset >= 16'h040 && offset < 16'h040 + 4 * PLACES) begin
        tx_place[(offset - 16'h040) / 4] = data[15:0] & 16'hFF71;
        return;
      end
      case (offset)
        16'h004: ctrl       = data[2:0];
        16'h00C: tx_tag     = data[8:0];
        16'h010: rx_tag     = data[8:0];
        16'h014: hist_base  = data[4:0];
        16'h018: irq_status = irq_status & ~data[5:0];
        16'h01C: irq_enable = data[5:0];
        16'h02C: begin
          for (int s = 0; s < streams; s++)
            if (data[s]) begin
              stream[s] = stream_reset();
              cut_forget(s);
            end
          if (data[8]) begin
            crc_errors = '0;
            tag_errors = '0;
            id_errors  = '0;
          end
        end
        default: ;
      endcase
    endfunction
  endclass

  // Top registers, time of day and the four ports

  class core_model;
    tod_model    tod;
    port_model   port [4];

    logic [7:0]  incr_ns;
    logic [31:0] incr_frac;
    logic [31:0] step_lo;
    logic [31:0] step_hi;
    logic [31:0] guard;
    logic [31:0] tod_latch_ns_hi;
    logic [31:0] tod_latch_frac;
    tod_t        pps_value;
    logic [31:0] pps_latch_hi;
    logic [31:0] pps_latch_frac;
    logic [31:0] pps_count;
    logic        irq_pps;
    logic        irq_step;
    logic [9:0]  irq_enable;
    bit          in_reset;

    function new();
      tod = new();
      for (int p = 0; p < 4; p++)
        port[p] = new(p);
      reset();
    endfunction

    function void reset();
      incr_ns         = 8'd8;
      incr_frac       = 32'h2355_5555;
      step_lo         = '0;
      step_hi         = '0;
      guard           = GUARD_RESET;
      tod_latch_ns_hi = '0;
      tod_latch_frac  = '0;
      pps_value       = '0;
      pps_latch_hi    = '0;
      pps_latch_frac  = '0;
      pps_count       = '0;
      irq_pps         = 0;
      irq_step        = 0;
      irq_enable      = '0;
      for (int p = 0; p < 4; p++)
        port[p].reset();
    endfunction

    // STREAMS of the partition, as PORT_INFO gives it
    function void configure(int streams);
      for (int p = 0; p < 4; p++) begin
        port[p].streams = streams;
        port[p].stream_bins = bins_per_stream(streams);
      end
    endfunction

    function bit step_pending();
      return tod.pending && tod.pending_step;
    endfunction

    function logic [9:0] irq_status();
      logic [9:0] v;
      v = '0;
      for (int p = 0; p < 4; p++)
        v[p] = port[p].irq_level();
      v[8] = irq_pps;
      v[9] = irq_step;
      return v;
    endfunction

    function bit irq_level();
      return !in_reset && |(irq_status() & irq_enable);
    endfunction

    function bit top_mapped(int offset);
      case (offset)
        16'h100, 16'h104, 16'h108, 16'h110, 16'h114, 16'h118, 16'h11C, 16'h120,
        16'h124, 16'h128, 16'h130, 16'h134, 16'h138, 16'h13C, 16'h140, 16'h144: return 1;
        default: return 0;
      endcase
    endfunction

    // TOD_NS_LO is checked by the bench
    function void read(logic [15:0] addr, bit effect, longint now, output logic [31:0] value,
                       output logic [1:0] resp);
      int offset;
      tod_t v;
      logic [1:0] e;
      offset = int'(addr) & 16'hFFFC;
      value = '0;
      resp  = OKAY;
      if (offset == 16'h000) begin
        value = CORE_ID;
        return;
      end
      if (offset == 16'h004) begin
        value = {31'd0, in_reset};
        return;
      end
      if (offset < 16'h8000 && !(offset >= 16'h100 && offset < 16'h200 && top_mapped(offset))) begin
        resp = SLVERR;
        return;
      end
      if (in_reset) begin
        resp = SLVERR;
        return;
      end
      if (offset >= 16'h8000) begin
        port[(offset - 16'h8000) / 16'h2000].read(offset & 16'h1FFF, effect, value, resp);
        return;
      end
      case (offset)
        16'h104: value = tod_latch_ns_hi;
        16'h108: value = tod_latch_frac;
        16'h110: value = {24'd0, incr_ns};
        16'h114: value = incr_frac;
        16'h118: value = step_lo;
        16'h11C: value = step_hi;
        16'h124: begin
          tod.committed(now, v, e);
          value = {26'd0, now < tod.guard_end, step_pending(), 2'd0, e};
        end
        16'h128: value = guard;
        16'h130: begin
          value = pps_value[63:32];
          if (effect) begin
            pps_latch_hi   = pps_value[95:64];
            pps_latch_frac = pps_value[31:0];
          end
        end
        16'h134: value = pps_latch_hi;
        16'h138: value = pps_latch_frac;
        16'h13C: value = pps_count;
        16'h140: value = {22'd0, irq_status()};
        16'h144: value = {22'd0, irq_enable};
        default: value = '0;
      endcase
    endfunction

    function logic [1:0] write_resp(logic [15:0] addr, logic [31:0] data, logic [3:0] strb);
      int offset;
      offset = int'(addr) & 16'hFFFC;
      if (strb != 4'hF)
        return SLVERR;
      if (offset == 16'h000 || offset == 16'h004)
        return OKAY;
      if (offset < 16'h8000 && !(offset >= 16'h100 && offset < 16'h200 && top_mapped(offset)))
        return SLVERR;
      if (in_reset)
        return SLVERR;
      if (offset >= 16'h8000)
        return port[(offset - 16'h8000) / 16'h2000].write_resp(offset & 16'h1FFF, data);
      if (step_pending() && (offset == 16'h118 || offset == 16'h11C || (offset == 16'h120 && data[0])))
        return SLVERR;
      return OKAY;
    endfunction

    // TOD_CTRL is applied by the bench at the handshake
    function void write(logic [15:0] addr, logic [31:0] data);
      int offset;
      offset = int'(addr) & 16'hFFFC;
      if (offset >= 16'h8000) begin
        port[(offset - 16'h8000) / 16'h2000].write(offset & 16'h1FFF, data);
        return;
      end
      case (offset)
        16'h110: incr_ns    = data[7:0];
        16'h114: incr_frac  = data;
        16'h118: step_lo    = data;
        16'h11C: step_hi    = data;
        16'h128: guard      = data;
        16'h140: begin
          if (data[8]) irq_pps  = 0;
          if (data[9]) irq_step = 0;
        end
        16'h144: irq_enable = data[9:0] & 10'h30F;
        default: ;
      endcase
    endfunction
  endclass

  // Worked examples of the specification
  function automatic bit model_self_test();
    logic [15:0] crc;
    stream_t s;
    seq_case_e c;
    bit ok;
    string digits;
    digits = "123456789";
    crc = 16'hFFFF;
    for (int i = 0; i < 9; i++)
      crc = crc16_byte(crc, digits[i]);
    ok = (crc == 16'h29B1);
    ok &= (make_id(2'd1, 2'd2, 3'd5, 9'h0A5) == 16'h6AA5);
    ok &= (lat_bin(32'd1000, 5'd0, 64) == 35);
    ok &= (lat_bin(32'd131072, 5'd0, 64) == 63);
    ok &= (lat_bin(32'd131071, 5'd0, 64) == 63);
    ok &= (lat_bin(32'd7, 5'd0, 64) == 7);
    ok &= (lat_bin(32'd8, 5'd0, 64) == 8);
    ok &= (lat_bin(32'd1000, 5'd0, 128) == 63);
    ok &= (lat_bin(32'd1024, 5'd0, 128) == 64);
    ok &= (lat_bin(32'd15, 5'd0, 128) == 15);
    ok &= (lat_bin(32'd16, 5'd0, 128) == 16);
    ok &= (lat_bin(32'd262143, 5'd0, 128) == 127);
    ok &= (lat_bin(32'd262144, 5'd0, 128) == 127);
    ok &= (lat_bin(32'd131072, 5'd0, 128) == 120);
    ok &= (lat_bin(32'd8192, 5'd3, 128) == 64);
    ok &= (dv_bin(-32'sd1) == 32);
    ok &= (dv_bin(32'sd1) == 1);
    ok &= (dv_bin(32'sd0) == 0);
    ok &= (dv_bin(32'sh7FFF_FFFF) == 31);
    ok &= (dv_bin(32'sh8000_0000) == 63);
    s = stream_reset();
    c = seq_update(s, 5);
    c = seq_update(s, 6);
    c = seq_update(s, 7);
    c = seq_update(s, 6);
    ok &= (c == SEQ_DUP && s.seq_dup == 1);
    s = stream_reset();
    c = seq_update(s, 5);
    c = seq_update(s, 7);
    ok &= (c == SEQ_GAP && s.seq_lost == 1);
    c = seq_update(s, 6);
    ok &= (c == SEQ_LATE && s.seq_lost == 0 && s.seq_late == 1);
    s = stream_reset();
    c = seq_update(s, 100000);
    c = seq_update(s, 0);
    ok &= (c == SEQ_RESYNC);
    s = stream_reset();
    c = seq_update(s, 32'hFFFF_FFFF);
    c = seq_update(s, 0);
    ok &= (c == SEQ_IN_ORDER);
    return ok;
  endfunction

endpackage
