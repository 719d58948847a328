package nfa_ref_model;

  localparam int NODE_COUNT = 1024;
  localparam int LIST_LIMIT = 32;
  localparam int START_LIMIT = 32;
  localparam int SEGMENT_LIMIT = 512;

  localparam bit [11:0] STATUS_OVERFLOW = 12'h001;
  localparam bit [11:0] STATUS_PAYLOAD_ERROR = 12'h002;
  localparam bit [11:0] STATUS_DROPPED_BEATS = 12'h004;

  typedef struct {
    int offset;
    int rule;
    bit certain;
    bit received;
  } nfa_match;

  class nfa_job;
    int serial;
    int context_index;
    bit [15:0] tag;
    bit anchored;
    int length;
    bit [11:0] status;
    bit [11:0] status_free;
    bit exact;
    bit overflow_pending;
    int overflow_offset;
    nfa_match hits[$];
    int head;
    int last_offset;
    bit complete;
    bit closed;
    bit cleared;
    bit discarded;
    int current[$];
    int max_active;
    int min_active;
    int steps;
    int records;
    int missed;

    function new(int serial, int context_index, bit [15:0] tag, bit anchored);
      this.serial = serial;
      this.context_index = context_index;
      this.tag = tag;
      this.anchored = anchored;
      length = 0;
      status = '0;
      status_free = '0;
      exact = 1'b1;
      overflow_pending = 1'b0;
      overflow_offset = -1;
      head = 0;
      last_offset = 0;
      complete = 1'b0;
      closed = 1'b0;
      cleared = 1'b0;
      discarded = 1'b0;
      max_active = 0;
      min_active = NODE_COUNT + 1;
      steps = 0;
      records = 0;
      missed = 0;
    endfunction

    function string name();
      return $sformatf("job %0d (context %0d, tag 0x%04h)", serial, context_index, tag);
    endfunction

    function int certain_matches();
      int count = 0;
      foreach (hits[i]) if (hits[i].certain) count++;
      return count;
    endfunction

    function int matches_at(int offset, int rule);
      int count = 0;
      foreach (hits[i]) if (hits[i].offset == offset && hits[i].rule == rule) count++;
      return count;
    endfunction

    function int unreceived();
      int count = 0;
      foreach (hits[i]) if (hits[i].certain && !hits[i].received) count++;
      return count;
    endfunction
  endclass

  class nfa_model;
    bit [63:0] node_word [NODE_COUNT];
    bit [63:0] class_word [256];
    bit [9:0] start_entry [START_LIMIT];
    bit [5:0] start_count;

    nfa_job jobs[$];
    nfa_job open_job [2];
    nfa_job segment_job;
    bit segment_active;
    bit segment_first;
    bit segment_last;
    int segment_length;
    bit pending_dropped;
    int serial;
    nfa_job last_job;
    bit record_taken;

    function new();
      foreach (node_word[i]) node_word[i] = '0;
      foreach (class_word[i]) class_word[i] = '0;
      foreach (start_entry[i]) start_entry[i] = '0;
      start_count = '0;
      open_job[0] = null;
      open_job[1] = null;
      segment_job = null;
      segment_active = 1'b0;
      segment_first = 1'b0;
      segment_last = 1'b0;
      segment_length = 0;
      pending_dropped = 1'b0;
      serial = 0;
      last_job = null;
    endfunction

    // configuration

    function void write_node(int index, bit [63:0] word);
      node_word[index] = word;
    endfunction

    function void write_class(int value, bit [63:0] word);
      class_word[value] = word;
    endfunction

    function void write_start(int index, bit [9:0] node);
      start_entry[index] = node;
    endfunction

    function void write_start_count(bit [5:0] count);
      start_count = count;
    endfunction

    function int start_size();
      return (start_count > START_LIMIT) ? START_LIMIT : int'(start_count);
    endfunction

    static function int successor_count(bit [63:0] word);
      return (word[42:40] > 3'd4) ? 4 : int'(word[42:40]);
    endfunction

    // segments, as the ingress delivers them

    function void begin_segment(int context_index, bit [15:0] tag, bit first, bit last, bit anchored,
                                int declared_length, bit dropped_before);
      nfa_job job;
      if (dropped_before) pending_dropped = 1'b1;
      segment_active = 1'b1;
      segment_first = first;
      segment_last = last;
      segment_length = declared_length;
      segment_job = null;

      if (first) begin
        if (open_job[context_index] != null) begin
          open_job[context_index].status |= STATUS_PAYLOAD_ERROR;
          close_job(open_job[context_index]);
        end
        job = new(serial++, context_index, tag, anchored);
        if (pending_dropped) job.status |= STATUS_DROPPED_BEATS;
        pending_dropped = 1'b0;
        for (int i = 0; i < start_size(); i++) add_unique(job.current, int'(start_entry[i]));
        jobs.push_back(job);
        open_job[context_index] = job;
        segment_job = job;
      end else if (open_job[context_index] == null) begin
        if (last) begin
          job = new(serial++, context_index, tag, 1'b0);
          job.status = STATUS_PAYLOAD_ERROR;
          job.discarded = 1'b1;
          job.complete = 1'b1;
          jobs.push_back(job);
        end
      end else begin
        segment_job = open_job[context_index];
      end
    endfunction

    function void end_segment(byte unsigned payload[$]);
      nfa_job job = segment_job;
      segment_active = 1'b0;
      if (job == null) return;
      if (payload.size() != segment_length || segment_length > SEGMENT_LIMIT) job.status |= STATUS_PAYLOAD_ERROR;
      foreach (payload[i]) begin
        if (i >= SEGMENT_LIMIT) break;
        scan_byte(job, payload[i]);
      end
      if (segment_last) begin
        close_job(job);
        open_job[job.context_index] = null;
      end
      segment_job = null;
    endfunction

    function void core_reset();
      foreach (jobs[i]) if (!jobs[i].closed) jobs[i].cleared = 1'b1;
      open_job[0] = null;
      open_job[1] = null;
      segment_job = null;
      segment_active = 1'b0;
      pending_dropped = 1'b0;
    endfunction

    // matching

    static function void add_unique(ref int list[$], input int node);
      foreach (list[i]) if (list[i] == node) return;
      list.push_back(node);
    endfunction

    function void scan_byte(nfa_job job, byte unsigned value);
      int next[$];
      bit listed [int];
      bit [63:0] word;
      int count;
      int successor;
      nfa_match entry;

      // an overflow seen after a byte only counts once a later byte uses that list
      job.overflow_pending = 1'b0;
      if (job.current.size() > job.max_active) job.max_active = job.current.size();
      if (job.current.size() < job.min_active) job.min_active = job.current.size();
      job.steps++;

      foreach (job.current[i]) begin
        word = node_word[job.current[i]];
        if (class_word[value][word[48:43]]) begin
          if (word[49]) begin
            entry.offset = job.length;
            entry.rule = int'(word[61:50]);
            entry.certain = job.exact;
            entry.received = 1'b0;
            job.hits.push_back(entry);
          end
          count = successor_count(word);
          for (int s = 0; s < count; s++) begin
            successor = int'(word[10*s +: 10]);
            if (!listed.exists(successor)) begin
              listed[successor] = 1'b1;
              next.push_back(successor);
            end
          end
        end
      end

      if (!job.anchored) begin
        for (int i = 0; i < start_size(); i++) begin
          successor = int'(start_entry[i]);
          if (!listed.exists(successor)) begin
            listed[successor] = 1'b1;
            next.push_back(successor);
          end
        end
      end

      if (job.exact && next.size() > LIST_LIMIT) begin
        job.exact = 1'b0;
        job.status |= STATUS_OVERFLOW;
        job.overflow_pending = 1'b1;
        job.overflow_offset = job.length + 1;
      end
      job.current = next;
      job.length++;
    endfunction

    function void close_job(nfa_job job);
      // the list built from the job's last byte is never scanned, so its overflow may or may not be flagged
      if (job.overflow_pending) job.status_free |= STATUS_OVERFLOW;
      job.complete = 1'b1;
    endfunction

    // records

    function nfa_job find_job(int context_index, bit [15:0] tag, output bit was_cleared);
      was_cleared = 1'b0;
      for (int i = jobs.size() - 1; i >= 0; i--) begin
        if (jobs[i].context_index != context_index || jobs[i].tag != tag) continue;
        if (jobs[i].cleared) begin
          was_cleared = 1'b1;
          continue;
        end
        if (!jobs[i].closed) return jobs[i];
      end
      return null;
    endfunction

    // returns an empty string for a record that fits, else the reason
    function string check_record(bit [45:0] record);
      bit [15:0] tag = record[15:0];
      int offset = int'(record[31:16]);
      int rule = int'(record[43:32]);
      int context_index = int'(record[44]);
      bit close = record[45];
      bit was_cleared;
      nfa_job job = find_job(context_index, tag, was_cleared);
      string kind = close ? "close" : "match";
      string owed = "";
      string field = close ? "status" : "rule";
      string text = $sformatf("record %s context %0d tag 0x%04h offset %0d %s 0x%03h", kind, context_index, tag, offset,
                              field, rule);

      record_taken = 1'b0;

      if (job == null) return was_cleared ? {text, ": job was cleared by a core reset"} : {text, ": no such open job"};
      job.records++;
      last_job = job;

      // a missing match is reported once, and the job closes so that later jobs are still checked
      if (close) begin
        if (!job.complete) return {text, ": ", job.name(), " has not received its last segment"};
        foreach (job.hits[i]) begin
          if (job.hits[i].certain && !job.hits[i].received) begin
            if (owed == "")
              owed = $sformatf("%s: %s closed with match offset %0d rule 0x%03h missing", text, job.name(),
                               job.hits[i].offset, job.hits[i].rule);
            job.hits[i].received = 1'b1;
            job.missed++;
          end
        end
        if (owed != "") begin
          job.closed = 1'b1;
          record_taken = 1'b1;
          return owed;
        end
        if (offset != (job.length & 16'hFFFF))
          return $sformatf("%s: %s expects close offset %0d", text, job.name(), job.length & 16'hFFFF);
        if ((rule & ~int'(job.status_free)) != (int'(job.status) & ~int'(job.status_free)))
          return $sformatf("%s: %s expects status 0x%03h (free bits 0x%03h)", text, job.name(), job.status, job.status_free);
        job.closed = 1'b1;
        record_taken = 1'b1;
        return "";
      end

      if (offset < job.last_offset)
        return $sformatf("%s: %s already sent offset %0d", text, job.name(), job.last_offset);
      while (job.head < job.hits.size() && (job.hits[job.head].received || !job.hits[job.head].certain ||
                                            job.hits[job.head].offset < offset)) begin
        if (job.hits[job.head].certain && !job.hits[job.head].received) begin
          if (owed == "")
            owed = $sformatf("%s: %s still owes match offset %0d rule 0x%03h", text, job.name(),
                             job.hits[job.head].offset, job.hits[job.head].rule);
          job.hits[job.head].received = 1'b1;
          job.missed++;
        end
        job.head++;
      end
      for (int i = job.head; i < job.hits.size(); i++) begin
        if (job.hits[i].offset > offset) break;
        if (job.hits[i].offset == offset && job.hits[i].rule == rule && !job.hits[i].received) begin
          job.hits[i].received = 1'b1;
          job.last_offset = offset;
          record_taken = 1'b1;
          return owed;
        end
      end
      // after an overflow the engine keeps some subset of the active nodes
      for (int i = 0; i < job.hits.size(); i++) begin
        if (job.hits[i].certain || job.hits[i].received) continue;
        if (job.hits[i].offset == offset && job.hits[i].rule == rule) begin
          job.hits[i].received = 1'b1;
          job.last_offset = offset;
          record_taken = 1'b1;
          return owed;
        end
      end
      return (owed != "") ? owed : {text, ": ", job.name(), " expects no such match"};
    endfunction

    function nfa_job job_of(bit [15:0] tag);
      for (int i = jobs.size() - 1; i >= 0; i--) if (jobs[i].tag == tag) return jobs[i];
      return null;
    endfunction

    // jobs whose records are still due
    function int outstanding();
      int count = 0;
      foreach (jobs[i]) if (!jobs[i].closed && !jobs[i].cleared) count++;
      return count;
    endfunction

    function string final_check();
      foreach (jobs[i]) begin
        if (jobs[i].closed || jobs[i].cleared) continue;
        if (!jobs[i].complete) return $sformatf("%s never received its last segment", jobs[i].name());
        return $sformatf("%s: close record missing, %0d certain matches unreceived", jobs[i].name(), jobs[i].unreceived());
      end
      return "";
    endfunction
  endclass

endpackage
