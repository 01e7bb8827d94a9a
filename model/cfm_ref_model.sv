package cfm_ref_model_pkg;

  import cfm_pkg::*;

  typedef bit [UP_W-1:0] record_t;

  localparam bit [31:0] ID_REVISION = 32'h4346_4D02;

  // records that the FIFO holds when full, and those taken at the port that
  // its write side may not have seen yet
  localparam int FIFO_RECORDS = 1 << FIFO_AW;
  localparam int FIFO_SLACK   = 16;

  class cfm_ref_model;

    // register state, HOLD_REACT changing at react_edge
    int unsigned      react;
    int unsigned      react_before;
    longint           react_edge;
    bit [NUM_DEV-1:0] enabled;
    bit [NUM_DEV-1:0] drop_sticky;

    // FIFO_FULL_SEEN is full_seen while full_known is set. full_held marks a FIFO
    // seen full from which nothing has been taken since.
    bit               full_seen;
    bit               full_known;
    bit               full_held;
    longint           full_taken;

    // hold history, entry 0 is the flag of the previous cycle
    bit [NUM_DEV-1:0] history [$];

    // records owed per device, oldest first
    record_t expected [NUM_DEV][$];
    longint  made_in  [NUM_DEV][$];

    // records queued before the last core reset
    record_t stale [NUM_DEV][$];
    int      stale_edges;
    int      stale_taken;
    bit      stale_offer;
    record_t stale_offer_value;

    // records that rst_up_n may have discarded, per device
    bit          gap_open [NUM_DEV];
    int unsigned discarded;

    // counters
    int unsigned fail_count [NUM_DEV];
    int unsigned skip_count [NUM_DEV];
    int unsigned skip_slack [NUM_DEV];
    int unsigned drop_count [NUM_DEV];
    int unsigned upload_count;
    int unsigned upload_slack;
    int unsigned discard_count;

    // skipped words of these devices are not predicted exactly
    bit [NUM_DEV-1:0] skip_open;
    bit               in_core_reset;

    // skid occupancy of devices whose records cannot leave
    bit [NUM_DEV-1:0] stalled;
    bit [NUM_DEV-1:0] skid_known;
    bit [NUM_DEV-1:0] hold_checked;
    bit [NUM_DEV-1:0] drop_allowed;
    int               skid_free [NUM_DEV];
    int unsigned      held_at_rise [NUM_DEV];
    bit [NUM_DEV-1:0] last_flags;
    bit [NUM_DEV-1:0] recent [$];
    string            faults [$];

    longint cycle;
    int     made_now;
    longint made_total;
    longint taken_total;

    // records taken per device, and the longest run of one device
    int unsigned taken_by [NUM_DEV];
    int          last_taken;
    int unsigned run_now;
    int unsigned longest_run;

    function new();
      react         = HOLD_REACT_MAX;
      react_before  = HOLD_REACT_MAX;
      react_edge    = 0;
      enabled       = '0;
      drop_sticky   = '0;
      full_seen     = 1'b0;
      full_known    = 1'b1;
      full_held     = 1'b0;
      full_taken    = 0;
      stalled       = '0;
      skid_known    = '0;
      hold_checked  = '0;
      drop_allowed  = '0;
      last_flags    = '1;
      skip_open     = '0;
      in_core_reset = 1'b1;
      stale_edges   = 0;
      stale_taken   = 0;
      stale_offer   = 1'b0;
      discarded     = 0;
      upload_count  = 0;
      upload_slack  = 0;
      discard_count = 0;
      cycle         = 0;
      made_now      = 0;
      made_total    = 0;
      taken_total   = 0;
      last_taken    = -1;
      run_now       = 0;
      longest_run   = 0;
      for (int d = 0; d < NUM_DEV; d++) begin
        gap_open[d]     = 1'b0;
        fail_count[d]   = 0;
        skip_count[d]   = 0;
        skip_slack[d]   = 0;
        drop_count[d]   = 0;
        skid_free[d]    = 0;
        held_at_rise[d] = 0;
        taken_by[d]     = 0;
      end
      for (int i = 0; i <= HOLD_HIST; i++)
        history.push_back('1);
      for (int i = 0; i < HOLD_STAGES; i++)
        recent.push_back('0);
    endfunction

    // the hold decision at that edge and the word captured at it use the new value
    function void set_react(int unsigned value, longint clock_edge);
      react_before = react_at(clock_edge - 1);
      react        = (value > HOLD_REACT_MAX) ? HOLD_REACT_MAX : value;
      react_edge   = clock_edge;
    endfunction

    function int unsigned react_at(longint clock_edge);
      return (clock_edge >= react_edge) ? react : react_before;
    endfunction

    // the bench keeps the upload stopped, so once the ring of device d is full
    // no record leaves its skid buffer
    function void stall(int d);
      stalled[d]    = 1'b1;
      skid_known[d] = 1'b0;
    endfunction

    function void unstall(int d);
      stalled[d]      = 1'b0;
      skid_known[d]   = 1'b0;
      hold_checked[d] = 1'b0;
      drop_allowed[d] = 1'b0;
    endfunction

    // records taken at the port, once they have left the skid
    function void release_skid(int d, int count);
      if (skid_known[d])
        skid_free[d] += count;
    endfunction

    function int unsigned in_flight(int d);
      int unsigned total = 0;
      foreach (recent[i])
        total += recent[i][d];
      return total;
    endfunction

    function void clear_sticky(bit [NUM_DEV-1:0] bits);
      drop_sticky &= ~bits;
    endfunction

    function bit [31:0] byte_mask(bit [3:0] strb);
      bit [31:0] mask;
      for (int b = 0; b < 4; b++)
        mask[8*b +: 8] = {8{strb[b]}};
      return mask;
    endfunction

    // a write to DROP_STICKY clears the bits written 1 in the bytes strobed
    function void write_sticky(bit [31:0] data, bit [3:0] strb);
      clear_sticky(NUM_DEV'(data & byte_mask(strb)));
    endfunction

    // the FIFO can only have filled once enough records were owed
    function bit could_fill();
      return outstanding() + FIFO_SLACK >= FIFO_RECORDS;
    endfunction

    function bit fifo_full();
      return full_held && taken_total == full_taken;
    endfunction

    // a STATUS value read by the bench; bit 5 shows the FIFO full
    function void status_read(bit [31:0] value);
      if (value[5]) begin
        full_seen  = 1'b1;
        full_known = 1'b1;
        full_held  = 1'b1;
        full_taken = taken_total;
      end
    endfunction

    // a write of 1 to bit 6 clears FIFO_FULL_SEEN unless the FIFO is full
    function void write_status(bit [31:0] data, bit [3:0] strb);
      if (!strb[0] || !data[6] || fifo_full())
        return;
      full_seen  = 1'b0;
      full_known = !could_fill();
    endfunction

    function void set_enable(bit [NUM_DEV-1:0] value);
      enabled = value;
    endfunction

    // hold flags seen in the cycle that just ended. the words of the last
    // HOLD_STAGES cycles have not reached c4, so they still count as free.
    function void hold(bit [NUM_DEV-1:0] flags);
      int unsigned reserve;
      int          free_now;
      bit          due;
      reserve = HOLD_STAGES + react_at(cycle);
      for (int d = 0; d < NUM_DEV; d++) begin
        if (!stalled[d] || in_core_reset)
          continue;
        if (!skid_known[d]) begin
          // the first rise comes with exactly the reserve free
          if (flags[d] && !last_flags[d] && cycle > react_edge + HOLD_HIST + HOLD_STAGES) begin
            skid_known[d]   = 1'b1;
            skid_free[d]    = int'(reserve) - int'(in_flight(d));
            held_at_rise[d] = outstanding() - in_flight(d);
          end
          continue;
        end
        free_now = skid_free[d] + int'(in_flight(d));
        due = free_now <= int'(reserve);
        if (hold_checked[d] && flags[d] != due)
          faults.push_back($sformatf("dev_hold[%0d] is %0b in cycle %0d, expected %0b with %0d entries free and HOLD_REACT %0d",
                                     d, flags[d], cycle, due, free_now, react_at(cycle)));
      end
      last_flags = flags;
      history.push_front(flags);
      void'(history.pop_back());
    endfunction

    // a word presented now is captured at the next edge
    function bit stopped(int d);
      return history[react_at(cycle + 1)][d];
    endfunction

    // one clk_core cycle at the pins
    function void word(bit valid, bit [ADDR_W-1:0] addr, bit [CAP_W-1:0] data, bit [CAP_W-1:0] mask,
                       bit [NUM_DEV*CAP_W-1:0] cap);
      bit [CAP_W-1:0]   fail_bits;
      bit [NUM_DEV-1:0] pushed;
      cycle++;
      made_now = 0;
      pushed   = '0;
      void'(recent.pop_front());
      recent.push_back(pushed);
      if (!valid || in_core_reset)
        return;
      for (int d = 0; d < NUM_DEV; d++) begin
        if (!enabled[d])
          continue;
        if (stopped(d)) begin
          if (skip_open[d])
            skip_slack[d]++;
          else
            skip_count[d]++;
          continue;
        end
        fail_bits = (cap[CAP_W*d +: CAP_W] ^ data) & mask;
        if (fail_bits == '0)
          continue;
        fail_count[d]++;
        // nothing leaves a stalled skid, so the word that finds no entry left
        // by the words ahead of it is the one dropped
        if (stalled[d] && skid_known[d]) begin
          if (skid_free[d] <= 0) begin
            drop_count[d]++;
            drop_sticky[d] = 1'b1;
            if (!drop_allowed[d])
              faults.push_back($sformatf("the failing word of device %0d in cycle %0d finds its skid buffer full", d, cycle));
            continue;
          end
          skid_free[d]--;
        end
        pushed[d] = 1'b1;
        recent[HOLD_STAGES-1] = pushed;
        expected[d].push_back({4'(d), addr, fail_bits});
        made_in[d].push_back(cycle);
        made_now++;
        made_total++;
      end
      if (full_known && !full_seen && could_fill())
        full_known = 1'b0;
    endfunction

    // core reset applied: the partitions and the FIFO lose what they hold
    function void core_reset();
      in_core_reset = 1'b1;
      for (int d = 0; d < NUM_DEV; d++) begin
        for (int i = 0; i < expected[d].size(); i++)
          stale[d].push_back(expected[d][i]);
        expected[d].delete();
        made_in[d].delete();
        fail_count[d] = 0;
        skip_count[d] = 0;
        skip_slack[d] = 0;
        drop_count[d] = 0;
        gap_open[d]   = 1'b0;
      end
      drop_sticky   = '0;
      full_seen     = 1'b0;
      full_known    = 1'b1;
      full_held     = 1'b0;
      skid_known    = '0;
      upload_count  = 0;
      upload_slack  = 0;
      discard_count = 0;
      discarded     = 0;
      // three clk_up cycles of fetching after the pin, and one more edge to take the last record fetched
      stale_edges   = 4;
      stale_taken   = 0;
    endfunction

    function void core_release();
      in_core_reset = 1'b0;
    endfunction

    // rst_up_n applied: FIFO contents are discarded, partitions keep theirs
    function void up_reset();
      full_held = 1'b0;
      for (int d = 0; d < NUM_DEV; d++)
        gap_open[d] = 1'b1;
      stale_offer = 1'b0;
    endfunction

    // once per clk_up cycle, before its edge; offered tells whether a record waits untaken
    function void up_edge(bit offered, record_t value);
      if (stale_edges > 0) begin
        stale_edges--;
        if (stale_edges == 0) begin
          stale_offer       = offered;
          stale_offer_value = value;
          if (!offered)
            drop_stale();
        end
      end
    endfunction

    function void drop_stale();
      for (int d = 0; d < NUM_DEV; d++)
        stale[d].delete();
      stale_offer = 1'b0;
    endfunction

    function int unsigned outstanding();
      int unsigned total = 0;
      for (int d = 0; d < NUM_DEV; d++)
        total += expected[d].size();
      return total;
    endfunction

    function int unsigned owed(int d);
      return expected[d].size();
    endfunction

    // a record taken at the upload port; returns an empty string when it was due
    function string take(record_t value);
      int d = value[UP_W-1 -: 4];
      int at;
      taken_total++;

      // late records from before a core reset
      if (stale[d].size() > 0 && stale[d][0] == value) begin
        if (stale_edges > 0 || (stale_offer && stale_offer_value == value)) begin
          void'(stale[d].pop_front());
          stale_taken++;
          upload_slack++;
          if (stale_edges == 0)
            drop_stale();
          if (stale_taken > 4)
            return $sformatf("record %h is the %0d-th taken after the core reset", value, stale_taken);
          return "";
        end
        return $sformatf("record %h from before the core reset arrived after the read side should have stopped", value);
      end

      upload_count++;

      // first record of a device after rst_up_n may follow a discarded run
      at = -1;
      if (gap_open[d]) begin
        for (int i = 0; i < expected[d].size(); i++)
          if (expected[d][i] == value) begin
            at = i;
            break;
          end
        if (at < 0)
          return $sformatf("record %h is not owed by device %0d after the upload reset", value, d);
        repeat (at) begin
          void'(expected[d].pop_front());
          void'(made_in[d].pop_front());
          discarded++;
        end
        gap_open[d] = 1'b0;
      end

      if (expected[d].size() == 0)
        return $sformatf("record %h taken but device %0d owes none", value, d);
      if (expected[d][0] != value) begin
        at = -1;
        for (int i = 0; i < expected[d].size(); i++)
          if (expected[d][i] == value) begin
            at = i;
            break;
          end
        if (at < 0)
          return $sformatf("record %h is not owed by device %0d (next due %h)", value, d, expected[d][0]);
        return $sformatf("record %h out of order: %0d older records of device %0d are still due, next %h",
                         value, at, d, expected[d][0]);
      end
      void'(expected[d].pop_front());
      void'(made_in[d].pop_front());
      taken_by[d]++;
      run_now     = (d == last_taken) ? run_now + 1 : 1;
      last_taken  = d;
      longest_run = (run_now > longest_run) ? run_now : longest_run;
      return "";
    endfunction

    // records still owed once the port has been drained; discards left behind by rst_up_n are counted
    function int unsigned missing(output string first);
      int unsigned total = 0;
      first = "";
      for (int d = 0; d < NUM_DEV; d++) begin
        if (gap_open[d]) begin
          discarded += expected[d].size();
          expected[d].delete();
          made_in[d].delete();
          gap_open[d] = 1'b0;
        end
        if (expected[d].size() > 0 && first == "")
          first = $sformatf("device %0d owes %0d records, the first %h from cycle %0d",
                            d, expected[d].size(), expected[d][0], made_in[d][0]);
        total += expected[d].size();
      end
      return total;
    endfunction

    function void record_discards();
      discard_count += discarded;
      discarded = 0;
    endfunction

  endclass

endpackage
