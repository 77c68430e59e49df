// ---------------------------------------------------------------------
// mqm_model.sv
// Transaction-level reference model of meiningen-QM
// ---------------------------------------------------------------------

`timescale 1ns/1ps

package mqm_model_pkg;

  // =====================================================================
  // Sizes and constants
  // =====================================================================

  localparam int SLICES       = 8;
  localparam int QUEUES       = 256;
  localparam int GROUPS       = 2048;
  localparam int RECORDS      = 4096;
  localparam int TAGS         = 256;
  localparam int RESERVE      = 64;
  localparam int BROADCAST_LAG = 32;

  // A broadcast can wait behind a full walk FIFO while unicasts and
  // dequeues of its slice go on, so near the reserve the model leaves a
  // slice's decision open and takes it from the copies that come out.
  localparam int DECISION_MARGIN = 200;
  localparam bit [31:0] ID_VALUE = 32'h4D514D01;

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  // =====================================================================
  // Error reporting
  // =====================================================================

  longint cycle       = 0;
  int     error_count = 0;
  int     print_limit = 40;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= print_limit) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // =====================================================================
  // Descriptor helpers
  // =====================================================================

  function automatic bit [63:0] make_uc(bit [2:0] cls, bit [4:0] port, bit [6:0] src,
                                        bit [7:0] meta, bit [13:0] len, bit [17:0] ptr);
    return {1'b0, cls, 6'b0, port, src, meta, len, 2'b00, ptr};
  endfunction

  function automatic bit [63:0] make_mc(bit [2:0] cls, bit [10:0] group, bit [6:0] src,
                                        bit [7:0] tag, bit [13:0] len, bit [17:0] ptr);
    return {1'b1, cls, group, src, tag, len, 2'b00, ptr};
  endfunction

  function automatic bit [7:0] uc_queue(bit [63:0] desc);
    return {desc[53:49], desc[62:60]};
  endfunction

  function automatic bit [63:0] copy_desc(bit [2:0] cls, bit [5:0] copy_id, bit [6:0] src,
                                          bit [7:0] tag, bit [13:0] len, bit [17:0] ptr);
    return {1'b1, cls, 5'b0, copy_id, src, tag, len, 2'b00, ptr};
  endfunction

  function automatic string fields(bit [63:0] d);
    return $sformatf("%016h (t%0d c%0d f%03h src%0d m%02h len%0d r%0d ptr%05h)",
                     d, d[63], d[62:60], d[59:49], d[48:42], d[41:34], d[33:20],
                     d[19:18], d[17:0]);
  endfunction

  // =====================================================================
  // Multicast packet and queued copy
  // =====================================================================

  typedef enum int {ACCEPT = 0, DROP = 1, UNKNOWN = 2} decision_t;

  class mc_packet;
    int        serial;
    longint    admitted;
    bit [7:0]  tag;
    bit [10:0] group;
    bit [2:0]  cls;
    bit [6:0]  src;
    bit [13:0] len;
    bit [17:0] ptr;
    decision_t decision [SLICES];
    int        count    [SLICES];
    int        copies_left;
    longint    last_copy;
    bit        released;
  endclass

  class mc_copy;
    mc_packet  packet;
    int        slice;
    int        queue;
    int        index;
    bit [5:0]  copy_ids [$];
    int        versions [$];
  endclass

  class deq_request;
    int        lane;
    bit [3:0]  tag;
    int        queue;
    longint    accepted;
    int        events_seen;
    bit        exact;
    bit        answered;
    longint    answered_at;
  endclass

  class head_version;
    bit [15:0] value;
    longint    issued;
    longint    done;
  endclass

  // =====================================================================
  // Model
  // =====================================================================

  class mqm_model;

    // configuration state
    bit [15:0]   head_now   [SLICES][GROUPS];
    head_version head_hist  [int][$];
    bit [7:0]    records    [SLICES][RECORDS];
    bit          rec_known  [SLICES][RECORDS];
    int          rec_busy   [SLICES][RECORDS];
    bit [1:0]    pipe_id;

    // queues
    bit [63:0]   uc_list    [QUEUES][$];
    mc_copy      mc_list    [QUEUES][$];
    int          events     [QUEUES];
    int          appends_due [QUEUES];
    int          phantom    [QUEUES];
    int          taken      [QUEUES];
    deq_request  requests   [QUEUES][$];
    deq_request  by_lane_tag [4][16];

    // fan-out
    mc_packet    pending    [TAGS];
    mc_packet    packets    [$];
    int          serial;
    int          resolved_version [int][int];

    // counters
    int          tag_errors;
    int          mc_drops   [SLICES];
    int          uc_drops   [SLICES];
    int          free_base;
    int          unknown_n  [SLICES];
    int          exact_avail [SLICES];

    // statistics
    int          stat_uc_admitted;
    int          stat_mc_admitted;
    int          stat_copies;
    int          stat_responses;
    int          stat_empty;
    int          stat_releases;
    int          stat_events;
    int          stat_open_accepted;
    int          stat_open_dropped;
    int          stat_two_heads;
    int          stat_new_head;

    function new();
      pipe_id   = 2'b00;
      free_base = -1;
      foreach (exact_avail[s]) exact_avail[s] = -1;
      foreach (records[s, r]) begin
        rec_known[s][r] = 1'b0;
        rec_busy[s][r]  = 0;
      end
      core_reset();
    endfunction

    // ------------------------------------------------------------------
    // Core reset: queues, counts, heads and counters are lost
    // ------------------------------------------------------------------

    function void core_reset();
      foreach (head_now[s, g]) head_now[s][g] = 16'h0;
      head_hist.delete();
      for (int q = 0; q < QUEUES; q++) begin
        uc_list[q].delete();
        mc_list[q].delete();
        requests[q].delete();
        events[q]       = 0;
        appends_due[q]  = 0;
        phantom[q]      = 0;
        taken[q]        = 0;
      end
      for (int l = 0; l < 4; l++) begin
        for (int t = 0; t < 16; t++) by_lane_tag[l][t] = null;
      end
      for (int t = 0; t < TAGS; t++) pending[t] = null;
      packets.delete();
      resolved_version.delete();
      tag_errors = 0;
      for (int s = 0; s < SLICES; s++) begin
        mc_drops[s]  = 0;
        uc_drops[s]  = 0;
        unknown_n[s] = 0;
      end
    endfunction

    // ------------------------------------------------------------------
    // Node accounting
    // ------------------------------------------------------------------

    function int held(int s);
      int total = 0;
      for (int lq = 0; lq < 32; lq++) begin
        total += uc_list[32 * s + lq].size();
        total += mc_list[32 * s + lq].size();
      end
      return total;
    endfunction

    function int outstanding_deq(int s);
      int total = 0;
      for (int lq = 0; lq < 32; lq++) total += requests[32 * s + lq].size();
      return total;
    endfunction

    function int unappended(int s);
      int total = 0;
      for (int lq = 0; lq < 32; lq++) begin
        int q = 32 * s + lq;
        int stored = uc_list[q].size() + mc_list[q].size();
        int visible = events[q] - phantom[q] - taken[q];
        if (stored > visible) total += stored - visible;
      end
      return total;
    endfunction

    // free nodes in a quiet slice
    function int free_nodes(int s);
      return free_base - held(s);
    endfunction

    // nodes available to a lookup, as bounds
    function int avail_low(int s);
      return free_base - held(s);
    endfunction

    function int avail_high(int s);
      return free_base - held(s) + outstanding_deq(s) + unappended(s) + unknown_n[s];
    endfunction

    // ------------------------------------------------------------------
    // Configuration writes and the head versions they create
    // ------------------------------------------------------------------

    function int head_key(int s, int g);
      return s * GROUPS + g;
    endfunction

    // a write handed to the AXI master
    function void head_issue(int s, int g, bit [15:0] value);
      head_version v;
      int key = head_key(s, g);
      if (!head_hist.exists(key)) begin
        head_version base = new();
        base.value  = head_now[s][g];
        base.issued = -1000000;
        base.done   = -1000000;
        head_hist[key].push_back(base);
      end
      v = new();
      v.value  = value;
      v.issued = cycle;
      v.done   = -1;
      head_hist[key].push_back(v);
      foreach (packets[i]) begin
        if (packets[i].group == g && packets[i].admitted + BROADCAST_LAG >= cycle &&
            packets[i].count[s] != value[15:11]) begin
          fail($sformatf("bench: head write changes the count of group %0d slice %0d under a recent multicast", g, s));
        end
      end
      widen_queued(s, g, head_hist[key].size() - 1);
    endfunction

    function void head_done(int s, int g, bit [15:0] value);
      int key = head_key(s, g);
      head_now[s][g] = value;
      if (head_hist.exists(key)) begin
        for (int i = 0; i < head_hist[key].size(); i++) begin
          if (head_hist[key][i].done == -1) begin
            head_hist[key][i].done = cycle;
            break;
          end
        end
      end
    endfunction

    // versions that a multicast admitted now may see
    function void head_candidates(int s, int g, output bit [15:0] values [$], output int ids [$]);
      int key = head_key(s, g);
      values.delete();
      ids.delete();
      if (!head_hist.exists(key)) begin
        values.push_back(head_now[s][g]);
        ids.push_back(0);
        return;
      end
      begin
        int low = 0;
        for (int i = 0; i < head_hist[key].size(); i++) begin
          if (head_hist[key][i].done != -1 && head_hist[key][i].done < cycle) low = i;
        end
        for (int i = low; i < head_hist[key].size(); i++) begin
          values.push_back(head_hist[key][i].value);
          ids.push_back(i);
        end
      end
    endfunction

    // A head write issued shortly after a multicast can still reach its
    // lookup, so queued copies of recent multicasts gain the new version.
    function void widen_queued(int s, int g, int version);
      bit [15:0] value = head_hist[head_key(s, g)][version].value;
      for (int lq = 0; lq < 32; lq++) begin
        for (int i = 0; i < mc_list[32 * s + lq].size(); i++) begin
          mc_copy c = mc_list[32 * s + lq][i];
          if (c.packet.group == g && c.packet.admitted + BROADCAST_LAG >= cycle) begin
            int index = c.index;
            bit [15:0] old_value = head_hist[head_key(s, g)][c.versions[0]].value;
            if (value[15:11] != old_value[15:11] || index < 0) begin
              fail($sformatf("bench: head of group %0d slice %0d changes count under a queued multicast", g, s));
            end else begin
              bit [7:0] rec = records[s][(2 * value[10:0] + index) % RECORDS];
              bit [7:0] old_rec = records[s][(2 * old_value[10:0] + index) % RECORDS];
              if (rec[7:6] != old_rec[7:6]) begin
                fail($sformatf("bench: head of group %0d slice %0d moves a queued copy to another port", g, s));
              end
              c.copy_ids.push_back(rec[5:0]);
              c.versions.push_back(version);
            end
          end
        end
      end
    endfunction

    function void record_issue(int s, int r);
      rec_busy[s][r]++;
    endfunction

    function void record_done(int s, int r, bit [7:0] value);
      records[s][r]   = value;
      rec_known[s][r] = 1'b1;
      if (rec_busy[s][r] > 0) rec_busy[s][r]--;
    endfunction

    // ------------------------------------------------------------------
    // Admission
    // ------------------------------------------------------------------

    function int admit_uc(bit [63:0] desc);
      int q = uc_queue(desc);
      uc_list[q].push_back(make_uc(desc[62:60], desc[53:49], desc[48:42], desc[41:34],
                                   desc[33:20], desc[17:0]));
      appends_due[q]++;
      stat_uc_admitted++;
      return q;
    endfunction

    function int admit_uc_dropped(bit [63:0] desc);
      int q = uc_queue(desc);
      phantom[q]++;
      appends_due[q]++;
      if (uc_drops[q / 32] < 65535) uc_drops[q / 32]++;
      stat_uc_admitted++;
      return q;
    endfunction

    // returns 1 when the multicast is queued, 0 when dropped for its tag
    function bit admit_mc(bit [63:0] desc);
      mc_packet p;
      bit [7:0] tag = desc[41:34];
      if (pending[tag] != null) begin
        if (tag_errors < 65535) tag_errors++;
        return 0;
      end
      p = new();
      p.serial      = serial++;
      p.admitted    = cycle;
      p.tag         = tag;
      p.group       = desc[59:49];
      p.cls         = desc[62:60];
      p.src         = desc[48:42];
      p.len         = desc[33:20];
      p.ptr         = desc[17:0];
      p.copies_left = 0;
      p.last_copy   = -1;
      p.released    = 0;
      for (int s = 0; s < SLICES; s++) expand_slice(p, s);
      pending[tag] = p;
      packets.push_back(p);
      stat_mc_admitted++;
      return 1;
    endfunction

    function void expand_slice(mc_packet p, int s);
      bit [15:0] values [$];
      int        ids    [$];
      int        count;
      head_candidates(s, p.group, values, ids);
      count = values[0][15:11];
      foreach (values[i]) begin
        if (values[i][15:11] != count) begin
          fail($sformatf("bench: multicast to group %0d sees heads of different counts in slice %0d",
                         p.group, s));
        end
      end
      p.count[s] = count;
      if (count == 0) begin
        p.decision[s] = ACCEPT;
        return;
      end
      // a quiet slice whose free count the bench has read
      if (exact_avail[s] >= 0) begin
        if (exact_avail[s] - count >= RESERVE) begin
          p.decision[s] = ACCEPT;
          exact_avail[s] -= count;
        end else begin
          p.decision[s] = DROP;
          if (mc_drops[s] < 65535) mc_drops[s]++;
          return;
        end
      end else if (avail_low(s) - count >= RESERVE + DECISION_MARGIN) begin
        p.decision[s] = ACCEPT;
      end else if (avail_high(s) - count < RESERVE - DECISION_MARGIN) begin
        p.decision[s] = DROP;
        if (mc_drops[s] < 65535) mc_drops[s]++;
        return;
      end else begin
        p.decision[s] = UNKNOWN;
      end
      for (int i = 0; i < count; i++) begin
        mc_copy c = new();
        bit [7:0] rec;
        int r = (2 * values[0][10:0] + i) % RECORDS;
        if (!rec_known[s][r] || rec_busy[s][r] > 0) begin
          fail($sformatf("bench: multicast to group %0d reads record %0d of slice %0d, unwritten or in flight",
                         p.group, r, s));
        end
        rec = records[s][r];
        c.packet = p;
        c.slice  = s;
        c.index  = i;
        c.queue  = 32 * s + 8 * rec[7:6] + p.cls;
        foreach (values[v]) begin
          bit [7:0] alt = records[s][(2 * values[v][10:0] + i) % RECORDS];
          if (alt[7:6] != rec[7:6]) begin
            fail($sformatf("bench: heads of group %0d slice %0d differ in port", p.group, s));
          end
          c.copy_ids.push_back(alt[5:0]);
          c.versions.push_back(ids[v]);
        end
        mc_list[c.queue].push_back(c);
        appends_due[c.queue]++;
        if (p.decision[s] == UNKNOWN) unknown_n[s]++;
        p.copies_left++;
        stat_copies++;
      end
    endfunction

    // ------------------------------------------------------------------
    // Enqueue events
    // ------------------------------------------------------------------

    function void enq_event(int s, int lq);
      int q = 32 * s + lq;
      events[q]++;
      stat_events++;
      if (events[q] > appends_due[q]) begin
        fail($sformatf("enqueue event %0d for queue %0d, which was given only %0d nodes", events[q], q, appends_due[q]));
      end
    endfunction

    // ------------------------------------------------------------------
    // Dequeue requests and responses
    // ------------------------------------------------------------------

    function bit tag_busy(int lane, int tag);
      return by_lane_tag[lane][tag] != null;
    endfunction

    function void deq_accept(int lane, bit [3:0] tag, int q);
      deq_request r = new();
      r.lane        = lane;
      r.tag         = tag;
      r.queue       = q;
      r.accepted    = cycle;
      r.events_seen = events[q];
      r.exact       = 0;
      r.answered    = 0;
      if (by_lane_tag[lane][tag] != null) fail($sformatf("bench: lane %0d tag %0d reused in flight", lane, tag));
      by_lane_tag[lane][tag] = r;
      requests[q].push_back(r);
    endfunction

    // nodes a new request may still take from a queue
    function int visible(int q);
      return events[q] - phantom[q] - taken[q] - requests[q].size();
    endfunction

    function int stored(int q);
      return uc_list[q].size() + mc_list[q].size();
    endfunction

    function deq_request response(int out_lane, bit [5:0] rsp_tag, bit empty, bit [63:0] desc);
      deq_request r;
      int q;
      int lane = rsp_tag[5:4];
      stat_responses++;
      r = by_lane_tag[lane][rsp_tag[3:0]];
      if (r == null) begin
        fail($sformatf("response on lane %0d with tag %02h matches no request", out_lane, rsp_tag));
        return null;
      end
      by_lane_tag[lane][rsp_tag[3:0]] = null;
      q = r.queue;
      if (requests[q].size() == 0 || requests[q][0] != r) begin
        fail($sformatf("response for queue %0d tag %02h out of request order", q, rsp_tag));
        for (int i = 0; i < requests[q].size(); i++) if (requests[q][i] == r) begin
          requests[q].delete(i);
          break;
        end
      end else begin
        void'(requests[q].pop_front());
      end
      if (empty) begin
        stat_empty++;
        if (desc != 64'h0) fail($sformatf("empty response for queue %0d carries %016h", q, desc));
        if (r.events_seen > taken[q] + phantom[q]) begin
          fail($sformatf("queue %0d answered empty, but %0d appends were signalled before the request and %0d taken",
                         q, r.events_seen - phantom[q], taken[q]));
        end
        return r;
      end
      if (desc[63] == 1'b0) begin
        if (uc_list[q].size() == 0) begin
          fail($sformatf("queue %0d returned unicast %s, none expected", q, fields(desc)));
        end else begin
          bit [63:0] want = uc_list[q].pop_front();
          if (desc !== want) fail($sformatf("queue %0d unicast: got %s, expected %s", q, fields(desc), fields(want)));
          taken[q]++;
        end
      end else begin
        take_copy(q, desc);
      end
      return r;
    endfunction

    function void take_copy(int q, bit [63:0] desc);
      forever begin
        mc_copy c;
        mc_packet p;
        int match = -1;
        if (mc_list[q].size() == 0) begin
          fail($sformatf("queue %0d returned copy %s, none expected", q, fields(desc)));
          return;
        end
        c = mc_list[q][0];
        p = c.packet;
        foreach (c.copy_ids[i]) begin
          if (desc == copy_desc(p.cls, c.copy_ids[i], p.src, p.tag, p.len, p.ptr)) begin
            match = i;
            break;
          end
        end
        if (match < 0 && p.decision[c.slice] == UNKNOWN) begin
          resolve_drop(p, c.slice);
          continue;
        end
        void'(mc_list[q].pop_front());
        taken[q]++;
        if (match < 0) begin
          fail($sformatf("queue %0d copy: got %s, expected %s", q, fields(desc),
                         fields(copy_desc(p.cls, c.copy_ids[0], p.src, p.tag, p.len, p.ptr))));
        end else begin
          note_version(p, c.slice, c.versions[match]);
          if (c.versions.size() > 1 && c.copy_ids[0] != c.copy_ids[c.copy_ids.size() - 1]) begin
            stat_two_heads++;
            if (match > 0) stat_new_head++;
          end
        end
        if (p.decision[c.slice] == UNKNOWN) accept_unknown(p, c.slice);
        if (p.released) fail($sformatf("copy of tag %0d returned after its release", p.tag));
        p.copies_left--;
        p.last_copy = cycle;
        return;
      end
    endfunction

    // Lookups see head versions in broadcast order, so the version
    // seen by each slice may never step back between multicasts.
    function void note_version(mc_packet p, int s, int version);
      int key = head_key(s, p.group);
      if (!head_hist.exists(key)) return;
      if (resolved_version.exists(key)) begin
        int m;
        if (resolved_version[key].first(m)) begin
          do begin
            if ((m < p.serial && resolved_version[key][m] > version) ||
                (m > p.serial && resolved_version[key][m] < version)) begin
              fail($sformatf("slice %0d group %0d: multicast %0d saw head version %0d, multicast %0d saw %0d",
                             s, p.group, p.serial, version, m, resolved_version[key][m]));
            end
          end while (resolved_version[key].next(m));
        end
      end
      resolved_version[key][p.serial] = version;
    endfunction

    function void accept_unknown(mc_packet p, int s);
      stat_open_accepted++;
      p.decision[s] = ACCEPT;
      for (int lq = 0; lq < 32; lq++) begin
        for (int i = 0; i < mc_list[32 * s + lq].size(); i++) if (mc_list[32 * s + lq][i].packet == p) unknown_n[s]--;
      end
      unknown_n[s]--;
    endfunction

    function void resolve_drop(mc_packet p, int s);
      stat_open_dropped++;
      p.decision[s] = DROP;
      if (mc_drops[s] < 65535) mc_drops[s]++;
      for (int lq = 0; lq < 32; lq++) begin
        int q = 32 * s + lq;
        for (int i = mc_list[q].size() - 1; i >= 0; i--) begin
          if (mc_list[q][i].packet == p) begin
            mc_list[q].delete(i);
            appends_due[q]--;
            unknown_n[s]--;
            p.copies_left--;
            stat_copies--;
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------
    // Release
    // ------------------------------------------------------------------

    function void release_tag(bit [7:0] tag);
      mc_packet p = pending[tag];
      stat_releases++;
      if (p == null) begin
        fail($sformatf("release of tag %0d, which is not pending", tag));
        return;
      end
      for (int s = 0; s < SLICES; s++) begin
        if (p.decision[s] == UNKNOWN) resolve_drop(p, s);
      end
      if (p.copies_left != 0) begin
        fail($sformatf("tag %0d released with %0d copies still queued", tag, p.copies_left));
      end else if (p.last_copy >= cycle) begin
        fail($sformatf("tag %0d released in the cycle of its last copy's response", tag));
      end
      p.released   = 1;
      pending[tag] = null;
      foreach (packets[i]) if (packets[i] == p) begin
        packets.delete(i);
        break;
      end
    endfunction

    function int pending_count();
      int total = 0;
      for (int t = 0; t < TAGS; t++) if (pending[t] != null) total++;
      return total;
    endfunction

    function bit tag_pending(int tag);
      return pending[tag] != null;
    endfunction

    // ------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------

    // 1 when the address is a slice's replica or head memory
    function bit is_slice_memory(bit [17:0] addr);
      return addr >= 18'h10000 && addr < 18'h30000 && addr[13:0] < 14'h3000;
    endfunction

    function bit [31:0] read_value(bit [17:0] addr);
      if (addr < 18'h10000) begin
        case (addr[15:0])
          16'h0000: return ID_VALUE;
          16'h0004: return {22'b0, pipe_id, 7'b0, 1'b1};
          16'h0008: return tag_errors;
          16'h000C: return pending_count();
          default:  return 32'h0;
        endcase
      end
      if (addr >= 18'h30000) return 32'h0;
      begin
        int s = (addr - 18'h10000) >> 14;
        bit [13:0] offset = addr[13:0];
        if (offset < 14'h2000) return {16'h0, head_now[s][offset[12:2]]};
        if (offset < 14'h3000) begin
          int k = offset[11:2];
          return {records[s][4 * k + 3], records[s][4 * k + 2], records[s][4 * k + 1], records[s][4 * k]};
        end
        case (offset)
          14'h3000: return free_nodes(s);
          14'h3004: return mc_drops[s];
          14'h3008: return uc_drops[s];
          default:  return 32'h0;
        endcase
      end
    endfunction

    function bit read_defined(bit [17:0] addr);
      if (addr >= 18'h10000 && addr < 18'h30000 && addr[13:12] == 2'b10) begin
        int s = (addr - 18'h10000) >> 14;
        int k = addr[11:2];
        for (int b = 0; b < 4; b++) if (!rec_known[s][4 * k + b]) return 0;
      end
      return 1;
    endfunction

    // a write handed to the AXI master
    function void write_issue(bit [17:0] addr, bit [31:0] data, bit [3:0] strb);
      if (addr < 18'h10000 || addr >= 18'h30000) return;
      begin
        int s = (addr - 18'h10000) >> 14;
        bit [13:0] offset = addr[13:0];
        if (offset < 14'h2000 && strb[1:0] != 2'b00) begin
          bit [15:0] value = head_now[s][offset[12:2]];
          if (strb[0]) value[7:0]  = data[7:0];
          if (strb[1]) value[15:8] = data[15:8];
          if (value != head_now[s][offset[12:2]] || head_hist.exists(head_key(s, offset[12:2]))) begin
            head_issue(s, offset[12:2], value);
          end
        end else if (offset >= 14'h2000 && offset < 14'h3000) begin
          for (int b = 0; b < 4; b++) if (strb[b]) record_issue(s, 4 * offset[11:2] + b);
        end
      end
    endfunction

    // the write response has returned
    function void write_done(bit [17:0] addr, bit [31:0] data, bit [3:0] strb);
      if (addr < 18'h10000 || addr >= 18'h30000) return;
      begin
        int s = (addr - 18'h10000) >> 14;
        bit [13:0] offset = addr[13:0];
        if (offset < 14'h2000 && strb[1:0] != 2'b00) begin
          bit [15:0] value = head_now[s][offset[12:2]];
          if (strb[0]) value[7:0]  = data[7:0];
          if (strb[1]) value[15:8] = data[15:8];
          head_done(s, offset[12:2], value);
        end else if (offset >= 14'h2000 && offset < 14'h3000) begin
          for (int b = 0; b < 4; b++) begin
            if (strb[b]) record_done(s, 4 * offset[11:2] + b, data[8 * b +: 8]);
          end
        end
      end
    endfunction

    // A write accepted before an AXI reset still takes effect in its slice.
    // The bench calls this once the slice has surely finished it.
    function void write_lost(bit [17:0] addr, bit [31:0] data, bit [3:0] strb);
      write_done(addr, data, strb);
    endfunction

    // ------------------------------------------------------------------
    // Drain state
    // ------------------------------------------------------------------

    function int total_stored();
      int total = 0;
      for (int q = 0; q < QUEUES; q++) total += stored(q);
      return total;
    endfunction

    function int total_requests();
      int total = 0;
      for (int q = 0; q < QUEUES; q++) total += requests[q].size();
      return total;
    endfunction

    // after a drain every event must have been consumed
    function void check_drained();
      for (int q = 0; q < QUEUES; q++) begin
        if (stored(q) != 0) fail($sformatf("queue %0d still holds %0d expected nodes after the drain", q, stored(q)));
        if (events[q] != taken[q] + phantom[q]) begin
          fail($sformatf("queue %0d: %0d enqueue events for %0d appended nodes", q, events[q] - phantom[q], taken[q]));
        end
      end
    endfunction

  endclass

endpackage
